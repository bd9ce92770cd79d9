Tile: clock tree and hold repair
================================

Run 3 of the run table. The tile's first clock tree (commit a8f3e63, the stock settings)
added hold buffers for nearly every scan link, so we looked at the tree and at the links
before routing anything.

First tree
----------

With the platform's clock wire estimate (51 ohm/um), the builder used BUFx24 throughout, and
the flops behind the run gate arrived 68 ps after those behind the feeder write gate at SS.
From the tree stage's log::

   [INFO RSZ-0046] Found 3205 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6486 hold buffers.

That is 8.8% of the cell area, against the limit of 8%. Of the 3,205 endpoints, 2,685 were
the SI pins of scan flops. A scan link is a QN output wired straight to the next SI pin, and
at FF on an ideal clock such a link has only 17 to 27 ps of hold slack, 8 ps of uncertainty
included. With the flow's hold margin of 15 ps, every link whose two flops differ by a few
picoseconds of clock needed a buffer, and the BUFx2 that the platform names for hold gives
so little delay that most links took two.

Changes
-------

* The clock wires are estimated on M5 (``set_wire_rc -clock -layer M5`` ahead of the tree),
  where the tree runs, and the tree uses BUFx12. The flops then spread over 296 to 332 ps at
  SS, against 286 to 354 ps before.
* From the tree stage on, the four HB delay cells are free. The platform bars every cell
  whose name holds ``xp``, and these with them. One HB cell covers a link that took two
  buffers.
* The hold margin is 10 ps instead of 15. Flat timing reads hold inside a block a few
  picoseconds worse than the block alone, and 10 ps still covers that.

Trials on the placed database of 13:28 (the tree stage alone, 3 threads each):

================================  ==================  ===========  ================
Trial                             Endpoints below     Hold         Area added
                                  the margin          buffers
================================  ==================  ===========  ================
stock estimate, BUFx2, 15 ps      3,205               6,486        8.8%
M5 estimate, HB free, 8 ps        2,232               2,292        4.5%
================================  ==================  ===========  ================

The run that followed, on commit bfd0828 with a 10 ps margin, inserted 2,707 hold buffers at
the tree stage and 72 more after global routing.

Not done
--------

The scan chains are stitched by position before the tree exists. Stitching each chain from
late-clocked to early-clocked flops would give every link the skew as extra hold slack and
save most of these buffers. We have not tried it.
