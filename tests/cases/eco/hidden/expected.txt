r3	changed	D:proof
patch_cells	6
