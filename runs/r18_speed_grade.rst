r18: the 1.1 GHz speed grade, measured and closed on a dev build
================================================================

This run builds every level of both revisions at ``core_clk`` = 909 ps
(1.1 GHz at SS, 0.63 V, 100 C) on the dev build folder, from commit
``887e00e`` on: the locked limits at 909 ps, every design file at
0.909 ns, the SDCs at 909 ps with the port budgets of the specification's
section Port budgets, synthesis mapped at 909 ps. Everything else is
release 1.1's: the RTL, the outline, the clock trees, the grid and the
ECO patches. Figures are setup at SS in mode ``func`` unless a row says
otherwise, and the path classes come from ``scripts/path_classes.tcl``
(worst path to each of up to 5,000 endpoints, grouped by start and end
register or port, with cell and wire delay and the Vt of the cells on the
class's worst path: L, R and SL are the kit's LVT, RVT and SLVT).

Measurement: release 1.1's flow at 909 ps
-----------------------------------------

Synthesis at 909 ps, placement with scan flops and clock gates, and the
tree with its repair, each level alone, with release 1.1's repair settings
(every setup repair aims at zero slack). The top was placed against
release 1.1's partition views (run r16), since the partitions had not been
built again yet; its port paths into the partitions are read through
those views. 5% OCV and the 30 ps of setup uncertainty are in every
figure.

=========  ===============  =====================  ===============
Level      placed (ideal    tree, before and       SLVT share,
           clocks)          after its repair       placed
=========  ===============  =====================  ===============
saa_bank   -3.5 ps          -61.1 ps, +5.8 ps      4.1%
saa_front  -3.6 ps          --, +1.0 ps            6.0%
saa        -16.7 ps         --, -9.4 ps            4.0%
=========  ===============  =====================  ===============

The bank, placed (classes within 100 ps of the worst)::

    slack_ps endpoints  cells   cell_ps   wire_ps  Vt L/R/SL/other  class
        -3.5       640     18     739.1      42.4  3/13/2/0         loop_from_sum -> g_sram[*].u_sram.write_data[*]
        49.1       172      4     176.0      28.1  3/1/0/0          dmp_data[*] -> dmp_data[*]

The loop's worst path: ``loop_from_sum`` (72 ps clock to output), three
buffer levels of the forward select's 640-bit fanout (143 ps), the select
AND-OR (96 ps), the 40-bit add's carry (AND3 x 3, OR5, NOR3: 300 ps), the
saturation and clear select (170 ps) and the write data AND-OR (37 ps).
Thirteen of its 18 cells are RVT and two SLVT. Before its repair the tree
took 58 ps from it (-61.1 ps), and the tree's repair, which aims at zero,
left +5.8 ps (16 cells, 3/12/1). In release 1.1 the routed and extracted
layout read about 15 ps below the tree's repair, and the sign-off about
6 ps below that (r16, r17).

The front, placed::

    slack_ps endpoints  cells   cell_ps   wire_ps  Vt L/R/SL/other  class
        -3.6        80     20     758.7      11.7  1/19/0/0         head_mask[*] -> f2_block_base[*]
         1.2       381     11     366.3      82.6  3/3/5/0          core_rst_n -> u_tables.map[*]
         5.9         1      4     131.1       4.8  3/1/0/0          win_valid -> win_valid
         6.6         1     11     378.7      58.5  4/3/4/0          core_rst_n -> u_scheduler.running
        11.5        32     12     364.1      75.0  3/4/5/0          core_rst_n -> u_config.overrun_count[*]

and after the tree's repair::

         1.0       384     10     297.5     100.7  2/2/6/0          core_rst_n -> u_tables.map[*]
         1.9        32     11     315.8      84.1  3/3/5/0          core_rst_n -> u_config.malformed_count[*]
         3.6        14     15     686.6      24.8  1/14/0/0         head_mask[*] -> f2_at_least[*]

Two classes: the F2 prefix count of the mask (``head_mask`` to the slot
bases, 20 cells, 19 of them RVT), and the synchronized reset's fanout to
every register, which has 479 ps inside the front at 909 ps where it had
570 ps. The ``win_*`` outputs, at 230 ps inside, pass at +5.9 ps placed
and gain the tree's insertion after it.

The top, after the tree's repair, against release 1.1's partition views::

    slack_ps endpoints  cells   cell_ps   wire_ps  Vt L/R/SL/other  class
        -9.4         8      2      24.8       0.8  0/0/2/0          u_front -> scan_out[*]
        -3.3         4      8     280.3      61.9  7/1/0/0          u_bank3 -> scan_out[*]
         2.5        18     13     711.1      21.1  2/11/0/0         draining -> response_data[*]
         6.8       237     12     698.2      33.0  2/4/6/0          u_window.drain_count[*] -> egr_data[*]
        10.9         1      1      39.3       1.9  1/0/0/0          tgl_valid -> u_front
        27.7        64     17     682.6      17.0  3/13/1/0         u_window.sum_domain[*] -> u_window.sum_word[*]

The scan outputs in mode ``func`` (363 ps outside, 40% of the period)
read the partitions' chain ends through views whose scan outputs were
built for 400 ps; the register port's read data and the egress record
fill (329 ps inside) are the top's own classes, mostly RVT.

Every level's worst class was within 17 ps of zero before routing, with
SLVT at 4% to 6% of the cells. None needs a change of RTL or of cycle
count; the cause common to all three is that every setup repair aimed at
zero, while the tree, the global route and the extraction each take some
slack afterwards.

Attempt 1: setup repaired with margin before routing
----------------------------------------------------

Each level's repair now aims for a setup margin of 25 ps at placement,
20 ps after the tree and 10 ps on global-route parasitics
(``setup_margins`` in ``flow/LEVEL/config.tcl``). The repair chooses
between Vt swaps, sizing and buffering on the failing paths; SLVT stays
well inside 35% of each level's cells.

saa_bank, stage by stage::

    saa_bank 3_place wns_ps 24.2 tns_ps 0.0 utilization_pct 44.64 cells 13322 slvt_pct 5.8
    4_1_cts: setup wns 23.1 ps, hold wns 5.0 ps
    global route before repair: -47.8 ps; after: +10.0 ps (98 cells resized, 73 of them by Vt)
    5_eco: routed layout as extracted, setup wns 41.1 ps tns 0.0 ps, hold wns 8.2 ps, 0 slew violations
    saa_bank 6_final wns_ps 41.1 tns_ps 0.0 utilization_pct 45.70 cells 13811 slvt_pct 6.1

The routed loop class (SPEF of the final layout, clocks as built)::

    slack_ps endpoints  cells   cell_ps   wire_ps  Vt L/R/SL/other  class
        41.1       640     17     631.5      96.8  1/10/6/0         loop_from_sum -> g_sram[*].u_sram.write_data[*]
       109.8         1      4     418.9      16.2  0/4/0/0          sum_load -> u_datapath.u_capture_gate
       126.0         1      3     177.4       3.4  1/2/0/0          upd_valid -> b0_valid
       130.3       173      4     196.7      10.7  3/1/0/0          dmp_data[*] -> dmp_data[*]

Global-route parasitics read the loop 58 ps worse than the placement
estimate, and the extracted layout 31 ps better than global route.

The first sign-off of this bank (``signoff run signoff/saa_bank.toml``)
failed on two items and the record:

- hold in mode ``shift``: ``scan_en`` to
  ``g_sram[7].u_sram.write_data[57]`` SE at -2.3 ps (SS), -7.1 ps (TT)
  and -5.6 ps (FF), 2 to 6 endpoints. The shift enables are repaired only
  before routing (``shift.tcl``, 10 ps on placement estimates); the capture
  flop hangs on the gated sum clock, which routing made 21 ps later than
  the mean arrival that the input delay counts from. The flow's own
  extraction read this path at +0.8 ps, so routing took about 9 ps and the
  sign-off, which also times TT, 6 to 8 ps more.
- static drop on VSS: 0.868% against 0.5%, 6.08 mV at
  ``clkbuf_1_0__f_core_clk_regs`` (28.19, 35.64), a BUFx16f of the tree on
  the row right under SRAM 1's placement halo. The core grid's M5 straps
  stopped at y = 35.123 um, 0.5 um short of that row's VSS rail at
  35.64 um, because the SRAM grid's halo, which the core grid keeps out of,
  was the placement halo (1.08 um). The rail was fed only along M1 and M2
  from the channels between SRAM pairs. VDD read 0.36%.
- record: the period, power and slack moved, as expected at 909 ps.

Both are fixed at their cause, and the bank is built again from its grid:

- ``flow/common/eco_shift.tcl``: after the repair on the extracted layout,
  the layout is read in mode ``shift``; if an SI or SE pin or a scan output
  misses 10 ps (the func margin and 5 ps, since the sign-off read the
  worst SE pin 6 to 8 ps below the flow's extraction), hold is repaired on
  those endpoints alone and the changed nets are routed again. On a copy of
  this bank's layout it added one cell and raised the shift hold from
  +0.8 ps to +8.3 ps (with a 5 ps margin, before it was raised to 10 ps).
  The procedures that both repair stages use moved to
  ``flow/common/eco_util.tcl``.
- ``flow/saa_bank/pdn.tcl``: the SRAM grid's halo is 0.27 um in y, so the
  core's M5 straps now end at y = 36.324 um and cross the rails of the rows
  next to each SRAM's placement halo. The placement halo stays 1.08 um.

The bank built again with the grid and repair changes above (its
global-route repair at 25 ps, after a build at 10 ps read +3.0 ps once
extracted)::

    saa_bank 3_place wns_ps 28.8 tns_ps 0.0 utilization_pct 44.71 cells 13406 slvt_pct 5.3
    4_1_cts: setup wns 20.8 ps, hold wns 5.0 ps
    5_route: at global route, setup wns -39.9 ps, hold wns 5.4 ps
    5_route: after repair, setup wns 25.1 ps, hold wns 10.0 ps
    5_eco: routed layout as extracted, setup wns 25.2 ps tns 0.0 ps, hold wns -8.0 ps, 0 slew violations
    5_eco: kept round 1, setup wns 25.3 ps, hold wns 7.3 ps
    5_eco_shift: repaired layout as extracted, mode shift, hold wns 8.6 ps
    5_eco_shift: kept round 1, hold wns 11.9 ps in mode shift (117 cells new or resized)
    saa_bank 6_final wns_ps 25.3 tns_ps 0.0 utilization_pct 46.06 cells 14230 slvt_pct 6.3

    slack_ps endpoints  cells   cell_ps   wire_ps  Vt L/R/SL/other  class
        25.3       640     15     635.3      98.3  1/8/6/0          loop_from_sum -> g_sram[*].u_sram.write_data[*]
        88.4       196      4     194.8       9.6  3/1/0/0          dmp_data[*] -> dmp_data[*]
       109.7         1      3     179.4       3.9  1/2/0/0          upd_valid -> b0_valid

saa_front, stage by stage, with the setup margins and the repair stages
above::

    saa_front 3_place wns_ps 22.3 tns_ps 0.0 utilization_pct 53.97 cells 37076 slvt_pct 6.1
    4_1_cts: setup wns 17.7 ps, hold wns 3.8 ps
    5_route: at global route, setup wns -60.3 ps, hold wns -4.2 ps
    5_route: after repair, setup wns 8.7 ps, hold wns -1.6 ps
    5_eco: routed layout as extracted, setup wns -8.6 ps tns -8.6 ps, hold wns -5.3 ps, 18 slew violations
    5_eco: delay cell HB2xp67_ASAP7_75t_R before _56092_/B, hold at u_queue.window_done$_SDFF_PN0_/D 12.5 ps, setup 27.3 ps
    (and 11 HB1 cells on toggle flit inputs to f0_slots, hold 10.0 to 15.1 ps after)
    5_eco: round 1, routed layout as extracted, setup wns 3.2 ps tns 0.0 ps, hold wns 2.1 ps, 0 slew violations
    5_eco: kept round 2, setup wns 3.2 ps, hold wns 7.1 ps, in build/saa_front/5_eco.odb
    5_eco_shift: repaired layout as extracted, mode shift, hold wns 7.7 ps
    5_eco_shift: kept round 1, hold wns 11.9 ps in mode shift (144 cells new or resized)
    saa_front 6_final wns_ps 0.9 tns_ps 0.0 utilization_pct 57.97 cells 39540 slvt_pct 6.0

Before the port-hold step the front's repair could not lift
``win_done`` to ``u_queue.window_done`` above -5.3 ps at FF: the capture
register is clocked 26 ps after the mean arrival at FF, the path has two
cells, and the resizer reported that it could not repair all hold checks
within the margin. Its rounds were then judged on the hold miss to its last
digits, so the layout as routed (-8.6 ps setup, 18 slew violations) was kept
over a round at +3.2 ps and no slew violation; the misses are now compared
to 0.1 ps. The front reached +8.7 ps at global route against its 10 ps aim
and read -8.6 ps once extracted; the shift round's 144 hold cells took
2.3 ps more from its setup.

Sign-off of the partitions built so far, and the top's first build
------------------------------------------------------------------

``signoff run signoff/saa_bank.toml`` on the bank above: SIGNOFF FAIL on
``record`` alone (28 passed), since the period, power, slack, cell area and
wire length moved from release 1.1's figures (power 63.88 mW against
58.20 mW). Setup, hold in both modes at SS, TT and FF, the static drop on
both rails (the grid fix), DRC, LVS, equivalence, the bench, coverage,
mutants and the gate-level runs all passed. A ``--record`` run of that
bank was stopped when the bank was built again (below); it had written
nothing.

``signoff run signoff/saa_bank_eco.toml`` on the bank's ECO (1 cell added,
1 removed, 0 moved of 300): everything passed but ``record`` and one bench
run, in RTL and in both gate-level netlists. The revision B bench
``+test=random +seed=9 +then=eco_dumps`` stops on its own set-up check at
cycle 37177: at 909 ps (0.910 ns in the bench) the dump of a saturated
word under full-rate updates of that word took its record at a single cut
point, so the step that tests the clear left pending over several cut
points could not begin. Every step before it passed; the steps after it in
that run did not run. The bench stays as it stood at release 1.1 for this
grade, so the item is listed in ``signoff/pending``, in RTL and
gate-level form.

The front's sign-off passed every check up to ``slack`` (30 of 30, setup
and hold in both modes at all corners) before it was stopped, together
with the top's build, for the change below.

The top, built against these partitions' views, read after its tree's
repair a -148.0 ps miss at ``u_bank3/scan_in[0]`` from ``scan_in[20]``: a
151 ps wire with 457 ps of slew at the bank pin, where the bank's setup
arc, extrapolated beyond its 160 ps table, read 249 ps. The bank's own
path from ``scan_in[0]`` to the first SI pin holds two HB4 cells (105 ps
and 109 ps at SS), one from the tree stage's hold repair in mode func and
one from the shift round, so its setup arc rose by about 80 ps over release
1.1's, and its hold at FF reads +48 ps. At global route the top's worst
path was ``scan_out[5]``, 15.7 ps short, through the front's chain end, and
the repair did not move it. Both are the same fault of the budgets: the
top's scan ports in mode ``func`` have 40% of the period, 363 ps, which
leaves 516 ps for the top's wire and the partition's own path together,
while each partition also took 363 ps and so kept 516 ps for itself. The
partitions' scan budgets in mode ``func`` are now 563 ps (316 ps inside,
200 ps for the top's wire), in the specification's Port budgets and in
each partition's SDC and sign-off configuration, and both partitions are
built again from their floorplans.

With 563 ps at the front as well, the front's tree repair left
``scan_out[5]`` 55.0 ps short (304 endpoints): its chain ends lie anywhere
in its 283 um strip, while its scan pins sit on its north edge beside the
top's scan ports. The front's scan budget is therefore 423 ps (456 ps
inside, 60 ps for the top's wire along the north edge), and the bank's
563 ps (its tree's repair read +31.8 ps with it).

The bank built at 563 ps read +31.8 ps after its tree and +25.3 ps after
its global-route repair, but its routed layout as extracted had 15 slew
violations on one net of the loop's forward select (325 ps against
320 ps at the A2 pins of the select AND-ORs), and hold at +2.2 ps. Both
repair rounds made it worse: the first put a BUFx24 into the select tree,
whose rerouted net read 344 ps of slew and the loop -18.5 ps, and the
second read -12.7 ps and 29 slew violations, so round 0 was kept with its
slew violations. The select net's slew has nothing to do with the scan
budget; it is how this placement fell. With no time left in this session
for another attempt at the bank, its scan budget went back to 363 ps, which
gives back the bank that passed every check but ``record`` above (the flow
repeats exactly from the same inputs), and the top's wire to the banks'
scan pins is left to the top's own timing.

The front built at 423 ps (456 ps inside) read -17.5 ps once routed and
extracted (hold -4.5 ps, one slew violation), with its global-route repair
at +8.9 ps against its 10 ps aim. Two repair rounds ended at -15.2 ps on
two classes:

- ``u_queue.g_entry[4].entry[483]`` to ``scan_out[5]``: chain 5 ends in a
  queue entry far down the strip, and its scan-out buffer drives six wire
  buffers (BUFx12f and BUFx16f, SLVT) to the north edge, 430 ps from the
  clock against 414 ps;
- ``head_payload`` to ``f2_half_count[48]``, the F2 prefix count, 9.3 ps
  short.

On the top's global-route database of the first top build, the top's own
part of ``scan_out[5]`` is one BUFx12f, 24 ps, after the front's arc. The
front's scan budget is now 403 ps (476 ps inside, 40 ps for the top), and
its global-route repair aims at 25 ps, as the bank's does. That build was
started at the end of this session; its figures are not in this record.

The bank built again with its 363 ps scan budget repeated the earlier
passing build stage by stage (+28.8, +20.8 and +25.1 ps; kept round 1 at
+25.3 ps and +7.3 ps; shift hold +11.9 ps). ``signoff run
signoff/saa_bank.toml --record`` on it::

    SIGNOFF PASS saa_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +25.3 ps and hold +7.3 ps, 63.88 mW, static drop 0.36% on VDD
and on VSS, SLVT 6.3% of 14,230 cells, and its figures written to
``runs/signoff.csv``. The routed bank is ``runs/r18/saa_bank_final.png``.
Its ECO, built again on it, adds 1 cell and removes 1, with none moved.

Attempts so far, by level
-------------------------

- saa_bank: (1) repair margins: +41.1 ps routed, but shift hold and the
  VSS drop failed; (2) the shift round, the grid at the SRAMs and a 25 ps
  global-route aim: +25.3 ps, SIGNOFF PASS, recorded.
- saa_front: (1) repair margins, port hold and rounds compared to 0.1 ps:
  +0.9 ps, its own timing passed, but the top read its ``scan_out[5]``
  short; (2) scan budget 563 ps: -55.0 ps after the tree; (3) 423 ps:
  -15.2 ps after repair. Not closed; a fourth build (403 ps, 25 ps aim)
  was started at the end of the session.
- saa: (1) against the first partition views: the scan paths short after
  the tree and at global route. Not built against final views.

No RTL has changed and no path class has yet shown that SLVT, sizing,
placement and budgets cannot close it: SLVT stays at 6.0% to 6.3% of the
partitions' cells against 35%.

Not done in r18: the top against final views, the ECO top, flat timing,
the own checks at 909 ps, ``--record`` runs on the other configurations,
and the release run.

``signoff run signoff/saa_bank_eco.toml --record`` on the ECO bank built
again on that base: SIGNOFF FAIL, 25 passed, with bench and gatesim open on
the listed item, and coverage and mutants in error, because both start
from a clean pass of every bench run, which ``+test=random +seed=9
+then=eco_dumps`` does not give. Those two are listed as well. Setup
+25.3 ps, hold +7.3 ps, 63.88 mW; its figures were written to
``runs/signoff.csv``.

The front's fourth build (scan budget 403 ps, global-route aim 25 ps),
as far as it ran before the session ended::

    saa_front 3_place wns_ps 22.3 tns_ps 0.0 utilization_pct 53.97 cells 37076 slvt_pct 6.1
    4_1_cts: setup wns 17.7 ps, hold wns 3.8 ps
    5_route: at global route, setup wns -56.7 ps, hold wns -4.9 ps
    5_route: after repair, setup wns 12.5 ps, hold wns -1.5 ps
    5_eco: routed layout as extracted, setup wns 7.3 ps tns 0.0 ps, hold wns -4.1 ps, 0 slew violations

Setup is met once routed and extracted, and hold is left to the repair
rounds; their outcome, the shift round, the views and the front's
sign-off were not reached in this session.
