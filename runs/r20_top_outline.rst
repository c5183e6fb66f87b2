r20: the top on the frozen outline, and the banks' clock-pin slews
=================================================================

This run continues r19 on the same dev build folder at ``core_clk`` =
909 ps, and closes the two items that r19 left open at the top: its die
one site wider than the outline at RTL freeze, and the own clock-pin slew
check, which failed on the banks' pins. Three commits, each found on a
report below:

- ``eb8217f``: the floorplan and scan check compares each level's die with
  the outline at RTL freeze (specification, section Outline at RTL freeze);
- ``eadafe7``: the top's floorplan holds the die to that outline;
- ``935133f``: a chain hung on the clock tree never takes a tap whose net
  reaches a partition's or a macro's pin, and the bank's views take the
  clock-pin slews that banks 1 to 3 read on the top of r19.

The RTL, the budgets, the margins and the ECO patches are unchanged.

The floorplan check against the outline
---------------------------------------

The floorplan and scan check had passed on the top of r19, whose die is
232.254 um wide. It has no item on the die's size, since the sign-off's
``goals`` judge it only once the top is routed. The new item ``die
outline`` holds the die of each level to the specification's outline at
RTL freeze (front 36.45 x 318.06 um, bank 154.71 x 71.82 um, top 232.20 x
328.86 um). Run on the top of r19 before it was built again, it fails::

    FAIL die outline: die 232.254 x 328.860 um, outline at RTL freeze 232.20 x 328.86 um
    18 passed, 1 failed

and on the front and the bank of r19 it passes (36.450 x 318.060 um and
154.710 x 71.820 um).

The top's east strip
--------------------

The top's floorplan sized its east strip from the window SRAM (8.36 um),
its halo (1 um each side) and the top's synthesized cells at 50% strip
utilization over the column's 318.06 um. At 909 ps those cells are
972.6 um2 (965.6 um2 at 1.0 GHz), which asks a strip of 16.476 um, 6 nm
more than the frozen strip of 16.47 um, and the snap to the site grid made
it 16.524 um. The floorplan now keeps the outline's width when the cells
would widen the strip, and stops if they would then fill the strip above
55%::

    saa: top cells 972.6 um2, east strip 16.470 um at 0.500 utilization, die 232.200 x 328.860 um (height 1.42 times the width)

The strip's cells stand at 50.05%.

Bank 0's clock pin
------------------

On the routed top of r19 the own clock-pin slew check read 25.09 ps at SS
at bank 0's ``core_clk`` and 19.12 ps to 19.14 ps at banks 1 to 3. Read on
that database, the net from bank 0's pin driver (``clkbuf_u_bank0``, a
BUFx16f beside the pin) had 5.52 fF of wire and a second load, the first
chain buffer of the early reset register (``clkbuf_early_0_chain1_0`` at
(147, 321) um, 19 um east of the pin); the nets of banks 1 to 3 had 0.08
to 0.26 fF and the pin alone. The early reset register is hung, after the
tree, from the latest tree buffer within reach that is early enough, and
the partition pins' drivers are tree buffers by then; bank 0's stands
nearest to the register. ``hang_macro_clock_pins`` now leaves out every
tap whose net reaches a block's pin (a partition or a macro). In the bank
and the front no tree buffer drives a block's pin when the chains are
hung, so their clock tree stages ran again and wrote byte-equal databases,
and their routing and repair stages did not run again. The ECO bank's
patch and routing stage, which reads the same file, ran again and wrote a
byte-equal database too. Checked by SHA-256 before and after on 36 files
(the tree and final databases and GDS of the front and the bank, the
front's route database, the ECO bank's route and final databases, and the
views of the front, the bank and the ECO bank):
all equal but the six Liberty views of the bank and the ECO bank, which
changed as below.

The bank's views had been written at 17.4/12.9/10.7 ps (slow, typical,
fast), from the top of r15. Banks 1 to 3 read 1.1 ps to 1.7 ps more at
909 ps, over the check's 1 ps tolerance. ``flow/common/clock_pin_slews.tcl``
now gives the bank 19.1/14.3/11.8 ps, read on banks 1 to 3 of r19; the
front's 12.7/9.1/7.7 ps read within 0.05 ps there and stay. Only the
bank's and the ECO bank's Liberty views changed.

The top built again
-------------------

``make views-saa eco-views-saa`` from the floorplan, against the bank's
new views (stage logs)::

    saa 3_place wns_ps 7.0 tns_ps 0.0 utilization_pct 76.12 cells 8160 slvt_pct 4.0
    4_1_cts: setup wns 10.0 ps, hold wns 5.1 ps
    saa 4_cts wns_ps 0.1 tns_ps 0.0 utilization_pct 76.18 cells 8374 slvt_pct 4.9
    5_route: at global route, setup wns -3.4 ps, hold wns 3.9 ps
    5_route: after repair, setup wns 20.9 ps, hold wns 10.8 ps
    5_eco: routed layout as extracted, setup wns 26.7 ps tns 0.0 ps, hold wns -15.5 ps, 0 slew violations
    5_eco: round 2, routed layout as extracted, setup wns 26.8 ps tns 0.0 ps, hold wns 7.5 ps, 0 slew violations
    5_eco: kept round 2, setup wns 26.8 ps, hold wns 7.5 ps, in build/saa/5_eco.odb
    5_eco_shift: kept round 1, hold wns 12.0 ps in mode shift
    saa 6_final wns_ps 24.9 tns_ps 0.0 utilization_pct 76.20 cells 8454 slvt_pct 4.9

Stage times (``logs/*.time``): placement 107 s, tree 76 s and 17 s, route
885 s, repair on the extracted layout 1,132 s and 730 s (11.9 GB at most),
final 56 s, views 54 to 62 s a corner. The tree's partition report puts
every bank pin within 10.7 ps of its target at SS and 7.9 ps at FF.

``signoff run signoff/saa.toml --record -j 6``::

    SIGNOFF PASS saa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +24.9 ps at SS (``tgl_flit[392]`` to ``u_front/tgl_flit[392]``, a
toggle input through the west strip's buffer), hold +7.5 ps at FF
(``u_bank2/dmp_data[31]`` to the egress's dump register), die 232.20 x
328.86 um (76,361 um2), 291.94 mW with the partitions at their own
sign-off's power. The two ``saa:goals`` rows came out of
``signoff/pending``. The routed top is ``runs/r20/saa_final.png``.

The ECO top, built again on this top: 22 cells added, 11 removed, 0
resized, 0 moved (22 of 300). ``signoff run signoff/saa_eco.toml --record
-j 6``::

    SIGNOFF OPEN saa_eco (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: antenna, rebuilt, faults, record

``goals`` passes, and its two rows came out of ``signoff/pending``; what
stays open is the listed revision B bench run (``+test=random +seed=9
+then=eco_dumps``, the bench's own set-up check at cycle 37177, r18), the
gate-level runs, coverage and mutants that need it, and ``levels``, which
waits on the ECO bank's open sign-off. Setup +24.9 ps, hold +7.5 ps,
291.93 mW.

The front's and the bank's sign-offs of r19 stand: their final databases,
GDS, netlists and parasitics are byte-equal to the ones signed off, and
their configurations read no views. The ECO bank's final database is
byte-equal too; only its views changed.

Own checks on this build
------------------------

- ``make floorplan-check-saa``: 19 passed, 0 failed (die 232.200 x
  328.860 um).
- ``make clock-pin-slew-saa`` and ``clock-pin-slew-saa_eco``: PASS; every
  partition pin within 0.30 ps of the views' figure at every corner (front
  13.00/9.25/7.87 ps, banks 19.12 to 19.16, 14.26 to 14.29 and 11.80 to
  11.82 ps at slow, typical and fast).
- ``make scan-flush-saa`` and ``scan-flush-saa_eco``: 27 of 27 chains each.
- ``make vt-share-saa`` and ``vt-share-saa_eco``: SLVT 4.9% each (411 and
  415 of 8,454 and 8,465 cells) against 35%.
- ``make ir-drop-saa`` and ``ir-drop-saa_eco`` (the specification's SRAM
  power scaled to 909 ps): 0.35% on VDD and 0.38% on VSS at 151.40 and
  151.39 mW, against 2.5%, PASS.
- ``make ir-drop-flat IR_DROP_SRAM=table`` (the command's 291.94 mW):
  1.20% on VDD and 1.34% on VSS against 3%, PASS.
- ``make flat-timing`` and ``make flat-timing-eco`` (summary lines)::

    flat_timing saa func slow setup_wns_ps 24.7 setup_tns_ps 0.0 hold_wns_ps 25.4 hold_tns_ps 0.0 arrival_spread_ps 27.8 unannotated 0
    flat_timing saa func fast setup_wns_ps 161.7 setup_tns_ps 0.0 hold_wns_ps 5.9 hold_tns_ps 0.0 arrival_spread_ps 13.7 unannotated 0
    flat_timing saa shift slow setup_wns_ps 96.5 setup_tns_ps 0.0 hold_wns_ps 25.4 hold_tns_ps 0.0 arrival_spread_ps 27.8 unannotated 0
    flat_timing saa shift fast setup_wns_ps 407.1 setup_tns_ps 0.0 hold_wns_ps 5.9 hold_tns_ps 0.0 arrival_spread_ps 13.7 unannotated 0
    flat_timing saa_eco func slow setup_wns_ps 24.7 setup_tns_ps 0.0 hold_wns_ps 25.4 hold_tns_ps 0.0 arrival_spread_ps 27.8 unannotated 0
    flat_timing saa_eco func fast setup_wns_ps 161.7 setup_tns_ps 0.0 hold_wns_ps 5.9 hold_tns_ps 0.0 arrival_spread_ps 13.7 unannotated 0
    flat_timing saa_eco shift slow setup_wns_ps 96.4 setup_tns_ps 0.0 hold_wns_ps 25.4 hold_tns_ps 0.0 arrival_spread_ps 27.8 unannotated 0
    flat_timing saa_eco shift fast setup_wns_ps 407.0 setup_tns_ps 0.0 hold_wns_ps 5.9 hold_tns_ps 0.0 arrival_spread_ps 13.7 unannotated 0

  Both PASS: the levels' mean clock arrivals lie within 27.8 ps against
  45 ps, and the ``win`` crossing has 541.2 ps (front to top) and 558.7 ps
  (top to front) of setup slack at SS in mode func.

- ``make xcheck`` (1,018 ``core_clk`` and 101 ``reg_clk`` edges, 16
  records, 0 unknown) and ``make sync-check`` (8,816 checks, 0 errors):
  PASS. Both read the RTL alone.

Not run in r20: the partitions' own checks (their final databases did not
change since r19, where they passed), and the release run with
``scripts/compare_builds.sh``.

Where release 2.0 stands
------------------------

On this dev build ``saa_front``, ``saa_bank`` and ``saa`` are at SIGNOFF
PASS and every own check run here passes; ``saa_bank_eco`` and ``saa_eco``
are at SIGNOFF OPEN, on the listed revision B bench item alone and what
depends on it. The release run (``make release`` on a clean clone with a
copy of the locked limits beside it, from an empty build folder) has not
been made; it took 4 h 31 min for release 1.1 (r17), more than this
session had left once the top was built and signed off.
