r2	changed	D:signature
reused_nets	1
patch_cells	1
patch pin	eco_cell_27	A	old:n3
