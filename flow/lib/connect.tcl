# supplies of cells added since the grid
global_connect
