registers_changed	0
registers_new	0
solver_pairs	0
