registers_changed	0
endpoints_proved_equal	2
