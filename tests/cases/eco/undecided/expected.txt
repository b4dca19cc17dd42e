r3	changed	D:undecided
endpoints_undecided	1
