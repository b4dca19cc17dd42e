run,date,level,stage,wns_ns,tns_ns,wns_clk_tdc_ns,wns_clk_ser_ns,hold_ns,overflow,drc,area_um2,utilization_pct,commit
p01-first-rtl,2026-12-23,eoc_partition,place,,,-0.532,-0.851,,,,1752242,60.0,uncommitted
p02-port-registers,2026-12-23,eoc_partition,place,-16.865,-202.122,0.380,0.012,-0.264,,,1752242,60.0,uncommitted
p03-outline,2026-12-23,eoc_partition,place,-16.854,-198.509,0.063,-0.035,-0.268,,,1813103,58.0,9d01851
t01-first-top,2026-12-23,eoc_top,place,-0.208,-8.623,-0.128,1.729,-0.181,,,8005042,93.8,uncommitted
p04-rtl-c34ac57,2026-12-23,eoc_partition,place,-16.903,-208.265,0.355,0.715,-0.366,0,,1813103,58.6,01dd3ca
t02-top-grid,2026-12-23,eoc_top,place,-0.208,-8.301,0.152,2.200,-0.181,0,,8005042,93.8,01dd3ca
p05-gray-registers,2026-12-23,eoc_partition,place,-16.857,-204.070,0.548,0.735,-0.430,0,,1813103,58.4,9d2adc9
t03-top,2026-12-23,eoc_top,place,-0.208,-8.341,0.071,1.542,-0.211,0,,8005042,93.8,9d2adc9
p06-reset-bounds,2026-12-24,eoc_partition,place,0.242,0.000,0.598,0.825,-0.336,0,,1813103,58.3,39bc84a
t04-reset-bounds,2026-12-24,eoc_top,place,0.080,0.000,0.725,2.346,-0.212,0,,8005042,93.8,39bc84a
p07-scan-order,2026-12-24,eoc_partition,place,0.207,0.000,0.431,0.629,-0.335,0,,1813103,58.3,beb948e
t05-scan-order,2026-12-24,eoc_top,place,0.076,0.000,0.189,2.202,-0.212,0,,8005042,93.8,beb948e
p07-clock-tree,2026-12-24,eoc_partition,cts,0.011,0.000,0.011,0.645,-0.136,,,1813103,59.4,2560895
p07-global-route,2026-12-24,eoc_partition,grt,0.015,0.000,0.015,0.481,-0.141,1067,,1813103,59.5,b1c43ce
p08-domain-tails,2026-12-24,eoc_partition,place,0.231,0.000,0.428,0.847,-0.339,0,,1813103,58.2,c45c2dd
t06-domain-tails,2026-12-24,eoc_top,place,0.078,0.000,0.205,1.912,-0.212,0,,8005042,93.8,c45c2dd
p09-routed,2026-12-24,eoc_partition,eco,0.036,0.000,0.151,0.893,-0.019,,0,1813103,61.0,b41447a
t07-routed,2026-12-24,eoc_top,eco,0.110,0.000,0.110,0.233,-0.125,,0,8028938,93.9,433428a
p10-outline-58,2026-12-24,eoc_partition,eco,0.006,0.000,0.006,0.988,0.004,,0,1930217,58.6,d489b71
t08-port-band,2026-12-24,eoc_top,eco,0.007,0.000,0.007,0.081,0.046,,0,8651596,93.1,d489b71
p11-gray-share,2026-12-24,eoc_partition,eco,0.008,0.000,,,-0.017,,0,1906601,58.3,uncommitted
t09-gray-share,2026-12-24,eoc_top,eco,-0.007,-0.103,0.019,0.022,-0.008,,0,8551672,93.0,uncommitted
p11-request-bound,2026-12-24,eoc_partition,eco,0.014,0.000,0.014,0.189,0.088,,0,1906601,58.3,87bb023
t09-request-bound,2026-12-24,eoc_top,eco,-0.040,-0.063,,,0.085,,0,8551672,93.0,uncommitted
t09-trim-failing,2026-12-24,eoc_top,eco,-0.005,-0.005,,,0.085,,0,8551672,93.0,uncommitted
p11-trim,2026-12-24,eoc_partition,eco,0.052,0.000,,,0.074,,0,1906601,58.3,uncommitted
t09-trim-partition,2026-12-24,eoc_top,eco,-0.998,-0.998,,,0.081,,0,8551672,93.0,uncommitted
t09-trim-window,2026-12-24,eoc_top,eco,0.002,0.000,,,0.085,,0,8551672,93.0,87bb023
t09-trim-after-hold,2026-12-24,eoc_top,eco,0.016,0.000,0.050,0.670,0.085,,0,8551672,93.0,715dd67
t09-partition-reset,2026-12-24,eoc_top,eco,0.016,0.000,,,0.095,,0,8551672,93.0,6578bb5
p12-stale-hit,2026-12-24,eoc_partition,eco,0.003,0.000,,,0.050,,0,1930217,58.5,uncommitted
t10-stale-hit,2026-12-24,eoc_top,eco,-0.552,,,,0.043,,0,8651596,93.1,uncommitted
t10-area-per-period,2026-12-24,eoc_top,eco,0.002,0.000,,,0.084,,0,8651596,93.1,uncommitted
t11-trunk-600um-buf16,2026-12-24,eoc_top,eco,-0.177,-2.192,-0.177,0.440,0.032,,0,8651596,93.2,uncommitted
t11-trunk-450um,2026-12-24,eoc_top,eco,0.002,0.000,0.025,0.432,0.057,,0,8651596,93.2,fc081af
t11-trunk-450um-wide,2026-12-24,eoc_top,eco,0.002,0.000,0.003,0.360,0.040,,0,8651596,93.2,6e83178
r1.0-release,2026-12-24,eoc_partition,eco,0.003,0.000,0.006,0.624,0.050,,0,1930217,58.5,a3067ec
r1.0-release,2026-12-24,eoc_top,eco,0.002,0.000,0.003,0.360,0.040,,0,8651596,93.2,a3067ec
e00-trial-eco,2026-12-25,eoc_partition,eco,0.003,0.000,0.006,0.624,0.050,,0,1930217,58.6,106b7fb
e01-readback-eco,2026-12-25,eoc_partition,eco,-0.318,-5.051,-0.318,0.333,0.050,,0,1930217,59.5,106b7fb
e02-readback-eco,2026-12-25,eoc_partition,eco,0.003,0.000,0.004,0.501,0.049,,0,1930217,59.3,afb62be
s01-spare-cells,2026-12-25,eoc_partition,eco,0.003,0.000,0.004,0.501,0.049,,0,1930217,59.4,9be7c0f
s01-spare-cells,2026-12-25,eoc_top,eco,0.002,0.000,0.002,0.360,0.030,,0,8651596,93.2,9be7c0f
m01-config-lost,2026-12-25,eoc_partition,eco,0.003,0.000,0.004,0.501,0.049,,0,1930217,59.4,2204cc2
v01-power-layout,2026-12-25,eoc_partition,power,0.014,0.000,0.030,0.236,0.057,,0,1930217,59.0,e1b821f
v01-power-layout,2026-12-25,eoc_top,power,-0.043,-0.043,-0.043,0.266,0.083,,0,8651596,93.1,e1b821f
v03-power-signoff,2026-12-25,eoc_partition,power,0.015,0.000,0.015,0.397,0.044,,0,1930217,59.1,7386b08
v03-power-signoff,2026-12-25,eoc_top,power,0.017,0.000,0.044,0.846,0.069,,0,8651596,93.5,7386b08
v04-flat-pass-through,2026-12-25,eoc_top,power,0.017,0.000,0.050,0.852,0.067,,0,8651596,93.5,1b1847b
v05-handshake-layout,2026-12-26,eoc_partition,power,0.013,0.000,0.013,0.264,0.016,,0,1930217,59.0,0b6f33e
v05-handshake-layout,2026-12-26,eoc_top,power,0.016,0.000,0.044,0.511,0.032,,0,8651596,93.4,0b6f33e
