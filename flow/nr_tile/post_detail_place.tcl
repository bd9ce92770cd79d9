# Supply pins of cells that placement and repair added
global_connect
