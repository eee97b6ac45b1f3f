Runs
====

Each row is one layout run of a level. WNS and TNS are setup figures at SS over all clocks, with ideal clocks, 5%
derates and the constraints' uncertainty (0.0 is a lockup latch that borrows exactly what it needs). Hold is the worst hold slack of the same session. Overflow is the final
density overflow of global placement. Area is the cell area of the level's own cells. The commit is the one the
run was made from. Records of runs that decided something are linked in the last column.

From the clock tree stage on, clocks are propagated, and hold is the worst of the functional mode at FF and
scan shift at SS and FF. Overflow is then that of global routing in tracks. Routed and final rows use extracted
wires, and final rows one session for each mode and corner. The hold margin row was read in the functional
mode alone.

================================  =======  ========  ========  ===========  ==========  ========  ==========  ==========  ==================================================
Run                               Commit   Stage     WNS (ps)  TNS (ps)     Hold (ps)   Overflow  DRC         Area (um²)  Record
================================  =======  ========  ========  ===========  ==========  ========  ==========  ==========  ==================================================
raim_slice, no timing repair      fb73564  placed    +60.7     0            not read    0.100     not routed  4,840
raim_top, no timing repair        fb73564  placed    -595.9    -94,199.8    not read    0.099     not routed  7,421       2026-12-20-top-placed-without-repair.rst
raim_slice, repair                898ee7f  placed    +96.6     0            +15.7       0.100     not routed  4,842       2026-12-20-placement-repair.rst
raim_top, repair in RVT and LVT   898ee7f  placed    -227.9    -16,908.5    +6.4        0.100     not routed  7,767       2026-12-20-placement-repair.rst
raim_top, repair with SLVT        898ee7f  placed    -66.0     -224.7       +6.4        0.100     not routed  7,602       2026-12-20-placement-repair.rst
raim_slice, flags at 650 ps       5fbe833  placed    +61.2     0            +11.5       0.100     not routed  4,843       2026-12-20-slice-flag-budget.rst
raim_top, slice flags at 650 ps   5fbe833  placed    0.0       0            +11.3       0.099     not routed  7,964       2026-12-20-slice-flag-budget.rst
raim_slice, depth 12              ef5032e  placed    +60.0     0            +16.2       0.099     not routed  4,636
raim_top, depth 12                ef5032e  placed    0.0       0            +6.3        0.099     not routed  7,909
raim_slice, functional trees      e025606  final     +38.0     0            -202.4      0         0           4,781       2026-12-20-slice-routed.rst
raim_slice, hold margin 15 ps     e025606  final     +37.5     0            +7.9        0         0           4,813       2026-12-20-slice-routed.rst
raim_slice, clock trees           e025606  cts       +39.7     0            +10.0       not read  not routed  4,769       2026-12-20-slice-routed.rst
raim_slice, routed                e025606  routed    +48.2     0            +7.4        0         0           4,769       2026-12-20-slice-routed.rst
raim_slice, final                 e025606  final     +48.0     0            +7.4        0         0           4,769       2026-12-20-slice-routed.rst
raim_slice, SLVT trees            dd501f6  final     +45.4     0            +9.3        0         0           4,722       2026-12-20-top-routed.rst
raim_top, RVT trees               dd501f6  cts       0.0       0            +9.4        not read  not routed  8,603       2026-12-20-top-routed.rst
raim_top, SLVT trees              dd501f6  global    failed    failed       not read    7,533     not routed  8,437       2026-12-20-top-routed.rst
raim_top, band 60.48 um           dd501f6  routed    -40.1     -368.9       +9.9        116       2           8,620       2026-12-20-top-routed.rst
raim_top, timing ECO              55a79ae  eco       -45.0     -2,125.7     +9.4        116       0           not read    2026-12-20-top-routed.rst
raim_top, skew bound 20           55a79ae  final     -61.4     -2,250.8     -2.6        55        0           9,176       2026-12-20-top-routed.rst
raim_top, hold left to the ECO    55a79ae  final     -93.6     -13,500.2    +5.6        not read  0           not read    2026-12-20-top-routed.rst
raim_top, hold margin 0           55a79ae  final     -7.7      -34.7        -9.9        not read  0           not read    2026-12-20-top-routed.rst
raim_top, shift hold ECO          55a79ae  final     -50.1     -5,756.4     +7.3        not read  0           not read    2026-12-20-top-routed.rst
raim_top, outputs free in shift   d1731b5  final     -7.7      -7.7         +7.4        247       0           9,126       2026-12-20-top-routed.rst
raim_top, output buffers          fc556f7  final     -31.7     -1,909.5     +5.0        not read  0           not read    2026-12-20-top-routed.rst
raim_slice, 3:1 outline           2de5a04  final     +64.6     0            +2.0        0         0           4,744       2026-12-20-outline-3to1.rst
raim_top, 3:1 outline trial       2de5a04  final     -42.3     -70.2        +7.1        502       0           9,502       2026-12-20-outline-3to1.rst
raim_top, tails by latches        1ec30b5  routed    0.0       0            +5.9        341       0           not read    2026-12-20-outline-3to1.rst
raim_top, cache input buffers     ac7b3ad  final     -1,102.1  -321,730.8   +7.4        157       0           11,330      2026-12-20-top-shift-clocks.rst
raim_top, slice shift clock       00b8e8e  eco       -10.9     -31.3        -98.6       not read  0           not read    2026-12-20-top-shift-clocks.rst
raim_top, scan pins joined late   67adb94  routed    -55.2     -5,176.4     -11.9       1,811     0           not read    2026-12-20-top-shift-clocks.rst
raim_top, read-return buffer      383b94c  final     0.0       0            +5.7        659       0           10,101      2026-12-20-top-shift-clocks.rst
raim_top, buffers removed early   9da6670  eco       -111.9    -2,589.1     +5.0        not read  0           not read    2026-12-20-top-shift-clocks.rst
raim_top, dead buffers at finish  f44ee8e  final     0.0       0            +5.7        659       0           10,099      2026-12-20-top-shift-clocks.rst
raim_top, tree free at route      —        global    stopped   not read     not read    not read  not routed  not read    2026-12-21-slice-scan-clock-gate.rst
raim_top, gate on the leaf net    —        final     -31.0     -91.0        +5.1        350       0           10,442      2026-12-21-slice-scan-clock-gate.rst
raim_top, gate on leaf input      —        final     -137.8    -3,705.5     +5.1        373       0           10,328      2026-12-21-slice-scan-clock-gate.rst
raim_top, nearest gate            —        final     -77.6     not read     +5.1        335       0           10,287      2026-12-21-slice-scan-clock-gate.rst
raim_top, crossing guard          6b7c4a8  final     0.0       0            +5.6        335       0           10,277      2026-12-21-slice-scan-clock-gate.rst
raim_top, ECO aim 12 ps           b51d84a  final     0.0       0            +6.7        335       0           10,276      2026-12-21-slice-scan-clock-gate.rst
raim_top, test control nets       24a136d  final     0.0       0            +6.7        335       0           10,278      2026-12-21-slice-scan-clock-gate.rst
raim_top, flat reference ECO      8835b63  final     0.0       0            +7.1        335       0           10,583      2026-12-21-flat-reference-eco.rst
raim_top, reset release held      f48a579  final     0.0       0            +7.1        335       0           10,587      2026-12-21-flat-reference-eco.rst
raim_top, setup ECO               aa11826  final     0.0       0            +7.1        335       0           10,645      2026-12-21-top-setup-eco.rst
raim_top, scan clock tree held    709d779  final     0.0       0            +7.1        335       0           10,643      2026-12-21-top-setup-eco.rst
raim_top, lockup paths held       f037354  final     0.0       0            +7.4        123       0           10,466      2026-12-21-clean-make-signoff.rst
raim_top, scan clock gates held   bdb2fa4  final     0.0       0            +7.4        123       0           10,466      2026-12-21-clean-make-signoff.rst
raim_top, clean make signoff      602ded0  final     0.0       0            +7.4        123       0           10,466      2026-12-22-clean-make-signoff.rst
raim_slice, repaired RTL          15694c0  final     +55.4     0            +7.3        0         0           4,953       2026-12-23-repairs-make-signoff.rst
raim_top, repaired RTL            15694c0  final     -68.4     not read     -3.6        not read  0           11,177      2026-12-23-repairs-make-signoff.rst
raim_top, trial of ccf44db        ccf44db  final     -66.8     -7,668.1     +5.1        not read  0           11,124      2026-12-23-repairs-continued.rst
raim_top, trial of the mends      537e92c  final     -37.7     -1,546.5     +12.5       not read  0           10,172      2026-12-23-repairs-continued.rst
raim_slice, scan input buffers    b20baea  final     +51.5     0            +7.1        not read  0           4,762       2026-12-23-repairs-continued.rst
raim_top, test stage mend         5f74bb5  final     -73.9     -3,309.7     +5.0        not read  0           11,219      2026-12-24-clean-top-layout.rst
raim_top, first stages in logic   63ef64b  final     -75.0     -8,690.8     +9.9        not read  0           10,460      2026-12-24-clean-top-layout.rst
raim_slice, transmit re-time      63ca3e0  final     +47.1     0            +5.6        0         0           4,746       2026-12-25-retime-and-top-timing.rst
raim_slice, receiver copies       14517a9  final     +32.7     0            +4.7        0         0           4,823       2026-12-25-retime-and-top-timing.rst
raim_top, status clocks in 90 ps  14517a9  final     -21.6     -455.5       +12.1       5,186     0           10,270      2026-12-25-retime-and-top-timing.rst
raim_slice, 5.8% growth           28795f9  final     +28.4     0            +7.4        0         0           4,830       2026-12-26-restart-and-top-closure.rst
raim_top, mark latency 12         28795f9  final     0.0       0            -15.8       2,493     0           10,814      2026-12-26-restart-and-top-closure.rst
raim_top, mark latency 13         4e67265  final     -34.1     -1,364.8     not read    3,021     0           not read    2026-12-26-restart-and-top-closure.rst
raim_top, repair price 20         946e117  eco       -61.0     -7,245.6     not read    3,021     not read    not read    2026-12-26-restart-and-top-closure.rst
raim_top, make signoff            d33c9ba  final     -34.1     -1,364.8     +12.5       3,021     0           10,535      2026-12-26-restart-and-top-closure.rst
================================  =======  ========  ========  ===========  ==========  ========  ==========  ==========  ==================================================

.. image:: ../doc/images/raim_top_routed.png
   :alt: raim_top routed on the 3:1 outline, the eight slices along the bottom and the routed band above them

.. image:: ../doc/images/raim_top_clock_tree.png
   :alt: raim_top's clock nets alone, routed, the core tree spread over the band

.. image:: ../doc/images/raim_top_congestion.png
   :alt: global routing cells of raim_top over capacity, most over the macros of slices 2 and 3

.. image:: ../doc/images/raim_slice_routed.png
   :alt: raim_slice routed, lane receivers along the bottom edge
