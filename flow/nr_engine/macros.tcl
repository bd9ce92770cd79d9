# Tiles, banks and control store at the places of the floorplan plan

source $::env(NR_ENGINE_PLAN)

set block [ord::get_db_block]
set tiles 0
set banks 0
set stores 0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "nr_tile" && [regexp {^column\\?\[(\d+)\\?\][./]tile$} $name -> k]} {
    set location [list [lindex $plan_tile_x $k] $plan_tile_y]
    incr tiles
  } elseif {$master eq "fakeram_256x128" && [regexp {^column\\?\[(\d+)\\?\][./]bank[./]} $name -> k]} {
    set location [list [lindex $plan_bank_x $k] $plan_bank_y]
    incr banks
  } elseif {$master eq "fakeram_256x128" && [regexp {^control_store[./]} $name]} {
    set location $plan_store
    incr stores
  } elseif {[$inst isBlock]} {
    utl::error FLW 930 "Macro $name ($master) has no place in the plan."
  } else {
    continue
  }
  place_macro -macro_name $name -location $location -orientation R0
}

if {$tiles != [llength $plan_tile_x] || $banks != [llength $plan_bank_x] || $stores != 1} {
  utl::error FLW 931 "Found $tiles tiles, $banks banks and $stores control stores."
}

# Soft blockages

# The placer would fill the channels between tiles and the strips beside the RAMs' pins
# with logic, and global routing then overflows at their mouths. Soft blockages keep the
# placer out and still let repair buffers in.
set dbu [$block getDbUnitsPerMicron]
foreach box $plan_soft_blockages {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
}
utl::info FLW 932 "Placed $tiles tiles, $banks banks, 1 control store;\
  [llength $plan_soft_blockages] soft blockages."
