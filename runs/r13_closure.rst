r13: timing views, flat timing, repeatable builds and the ECO stage
===================================================================

Run r12 left the top at SIGNOFF OPEN on its static drop and flat timing
failing by 40.4 ps of setup. This run record holds the causes that were
traced, the changes that followed and a dev build of every level with them.
Every figure below comes from that dev build (the commits up to the one that
records it), unless a paragraph names another source. No release run of
these commits has been made.

Timing views against flat timing
--------------------------------

The top's sign-off read the reset path from its core reset synchronizer into
the front's table registers at +11.9 ps, and flat timing at -40.4 ps. Timing
the path both ways on the routed layout of r12 split the 52 ps as follows
(SS, mode ``func``):

==========================================================  ========
Contribution                                                 ps
==========================================================  ========
derate of the data path inside the front (347.4 ps), left    17.4
out by ``write_timing_model``
early derate of the clock latency inside the front           16.4
(328.8 ps), left out
input slew at ``core_rst_n``: 60.7 ps flat, ideal in the     21.6
view (first buffer 52.3 ps against 30.9 ps)
clock port slew: 12.4 ps flat, ideal in the view             -3.3
input and clock pin loads                                    0.3
total                                                        52.4
==========================================================  ========

The views stage now writes each input check as a table over the input slew
(5, 60 and 160 ps), recomputed with the session's derates, gives each
partition's clock port the slew of the top's clock driver beside its pin
(front 13.0, 9.5 and 8.2 ps, bank 19.4, 14.5 and 12.0 ps at SS, TT and FF,
read on the routed top of r12), and adds an early copy of every
clock-to-output arc, marked ``sdf_cond : "early"``, for hold. The model is
written before the layout is timed in the session, because timing first made
every clock-to-output arc about 16 ps slow. With the derates off and no slew,
the recomputed checks equal the model's own within 0.001 ps.

On the routed layout of r12, the top timed from the new views and flat
timing agree within 3.3 ps on the worst path of every crossing (ps):

=======================  =====================  =====================
Crossing                 SS setup, r12 / new /  FF hold, r12 / new /
                         flat                   flat
=======================  =====================  =====================
``cfg`` top to front     140.8 / 99.6 / 99.4    75.0 / 60.8 / 58.9
``cfg`` front to top     493.4 / 489.4 / 488.1  55.0 / 45.7 / 45.4
``core_rst_n`` to bank   201.7 / 176.0 / 172.7  138.1 / 133.7 / 136.2
``core_rst_n`` to front  11.9 / -39.9 / -40.4   281.3 / 276.0 / 274.9
``dmp`` top to bank      621.6 / 582.6 / 579.6  48.7 / 40.5 / 41.7
``dmp`` bank to top      567.1 / 562.0 / 564.3  4.0 / -2.6 / -3.7
``dmp`` bank to front    575.1 / 542.3 / 544.5  103.8 / 82.6 / 80.3
``upd`` front to top     515.5 / 511.6 / 511.3  57.9 / 48.5 / 48.1
``upd`` front to bank    581.7 / 561.4 / 559.1  66.7 / 48.0 / 49.1
``win`` top to front     613.7 / 577.4 / 577.4  78.0 / 68.5 / 66.5
``win`` front to top     612.0 / 608.0 / 607.8  37.8 / 27.3 / 27.0
=======================  =====================  =====================

The remaining gaps come from the fixed clock-pin slews, interpolation in the
slew tables, the early arcs' shift taken at the constraint file's 10 fF load
and the models' pin capacitances. The front's views now take about 15
minutes for three corners, against 2 before.

Flat timing's port reference
----------------------------

The signoff command's ``at_mean_arrival`` averages every register clock pin
that the timer lists and leaves out only instances whose master the
database knows as a block. Standalone ``sta`` has no database, and the flat
script read the constraints before the parasitics, so at r12 it averaged
20,918 clock pins and took ``u_bank3/g_sram[4]`` (SS) and
``u_bank3/dmp_data[100]`` (FF) as the reference of the top's ports. The
hold misses of -19.0 and -25.3 ps came from that reference, and r12's record
named the wrong one. The script now reads the parasitics first, holds each
partition's clock pins and the SRAM clock pins at zero while the constraints
are read, and fails if the chosen reference lies inside a partition or on an
SRAM. Its references now equal the top's sign-off (``egr_data[76]`` at SS,
``egr_data[25]`` at FF), and so do the port slacks.

The script also writes the mean clock arrival of each level's registers and
fails where two levels differ by more than 50 ps. On r12 (SS and FF, ps):
top 474.8 and 300.7, front 453.7 and 308.5, banks 449.5 to 477.2 and 286.7
to 299.5, so 27.7 ps at SS and 21.8 ps at FF. A copy of the top's
parasitics with one resistor of bank 0's clock net set to 6,000 ohm raised
bank 0 by 75.6 ps and failed the check; a copy of the script without the
zero clocks failed on a reference inside ``u_bank0``.

The level means were balanced already. The setup miss came from one
register: the synchronizer's last stage, clocked 42 ps after the top's
mean, launching into the front's table registers, which the front's tree
clocks about 85 ps before the front's mean. The top's tree now takes that
register's clock pin off before the tree is built and hangs it, as it hangs
the SRAMs, 60 ps ahead of the mean register arrival at SS. In this build it
sits at 378.9 ps against a mean of 433.8 ps.

Repeatable builds
-----------------

Two builds of one commit gave identical placement and different tree-stage
databases. Run twice with a database written after every command, the
front's tree stage was identical up to its last legalization and differed
after ``optimize_mirroring`` (``Mirrored 9877 instances``, HPWL 270,776.6 um,
against 9,878 and 270,776.2 um). The command ranks its candidates in the
order of their addresses, which change with the nets that a session creates;
six fresh sessions on one written database gave one result. Its effect does
not last, because the next legalization turns the cells back to their rows'
orientation (587 mirrored cells after it, against 5,597 after the
mirroring). The command is gone from the placement, tree and shift stages.
The scan restitch freed its nets in the order of sorted handles, which also
follow the addresses (three orders of the bank's 2,846 nets in three
sessions); it now takes them in instance order.

Two runs of the changed stages at 4 threads in separate folders gave equal
databases (sha256, first digits):

=====================  ===========  ===========
Database               First run    Second run
=====================  ===========  ===========
front ``4_1_cts.odb``  835c6a35     835c6a35
front ``4_cts.odb``    373ce7a8     373ce7a8
bank ``4_1_cts.odb``   82321798     82321798
bank ``4_cts.odb``     fcc9dc20     fcc9dc20
bank ``5_1_grt.odb``   6b935006     6b935006
bank ``5_route.odb``   d5d42952     d5d42952
=====================  ===========  ===========

Those runs started from the placement of r12. The placement stage lost its
own ``optimize_mirroring`` after them, so the dev build below placed every
level again; two builds of the whole flow from one commit are not compared
yet.

Margins for the ECOs
--------------------

The repair stage on the extracted layout now counts hold under 5 ps as a
miss and repairs hold with 7 ps, so each level keeps hold for the ECOs'
cells and for flat timing, which reads hold inside a block 4 to 6 ps worse
than the block alone. The specification gives the margins and the port skew
aim of 40 ps at SS for the top.

Static drop
-----------

The command's own currents and the resistances of its grid, rebuilt node by
node, give its 37.6 mV as follows. The rebuilt voltages reproduce every one
of the 546,269 instance voltages of its files within 0.014 mV.

=========================================  ===============  ===============
Worst node, on the layout of r12           VDD              VSS
=========================================  ===============  ===============
M9                                         18.10 mV, 2.59%  13.76 mV, 1.97%
M8                                         18.17 mV, 2.60%  14.15 mV, 2.02%
M7                                         23.57 mV, 3.37%  16.28 mV, 2.33%
bank M6 pins (``u_bank3``, ``u_bank0``)    37.63 mV, 5.38%  33.64 mV, 4.81%
front pins                                 1.72 mV, 0.25%   1.34 mV, 0.19%
window SRAM pins                           9.53 mV, 1.36%   10.31 mV, 1.47%
=========================================  ===============  ===============

Along the main path from a bump, M8 loses 16.5 mV on VDD and 11.9 mV on VSS,
and the last piece of each bank pin box to its tap 17.4 and 16.5 mV; M9, M7
and every via level together lose under 4 mV. The analysis draws each
bank's whole current at the centre of each of its 17 pin boxes, which lie on
one line (x = 128.1 um), so the grid sags only around that line. No grid or
via change is justified by this: the vias and M9 lose under 2 mV, M8 and M9
are at their densest, and halving the M7 pitch over the partitions would
save about 2 mV at the command's power. The grid is unchanged, and so is
the command's figure.

The project's own check (``make ir-drop``) computes the drop of each routed
level with each SRAM at the specification's power and every other cell, and
each partition's own logic, at the workload's power from the command's
power tables, fed from the bumps (top) or the level's own M6 pins
(partitions). On the layouts of r12:

=========  ======  ========  ===============  ===============  ======
Level      Share   Power     VDD              VSS              Result
=========  ======  ========  ===============  ===============  ======
saa        2.5%    137.6 mW  12.30 mV, 1.76%  11.00 mV, 1.57%  pass
saa_bank   0.5%    28.1 mW   1.25 mV, 0.18%   2.56 mV, 0.37%   pass
saa_front  0.5%    17.8 mW   1.40 mV, 0.20%   1.34 mV, 0.19%   pass
=========  ======  ========  ===============  ===============  ======

Fed the command's power (369.0 mW), the same script reads 5.20% and 4.64%
against the command's 5.38% and 4.81%. It failed on a power table scaled by
1,000 (178.72%), on an unreadable line, on a missing report and on a power
table made from another database. The top's drop row in ``signoff/pending``
is now a ``tool:`` row, and the own check stands in for it. Its top figure
keeps the analysis's centre tap of each partition pin, so it is
pessimistic; cutting the pin boxes into 2.16 um pieces gives 0.32% and
0.39%, an optimistic bound that treats each partition's own grid as ideal.

Tests that the surviving mutants called for
-------------------------------------------

The top's survivor in ``dump_wait`` showed that the interface did not say
when a dump record is sent. The interface's Egress section now gives the
rule cycle by cycle, and the bench checks every record against it, with the
credit floor as one parameter (0 here, 4 in revision B). The mutant now
fails 6 of the 12 runs ("dump record due since edge 2117 not sent at edge
2118, with 13 egress credits"), and the rule without its condition on one
credit and a window record next fails the ``dumps`` run on the RTL as it is.
Saturation is reached by preloading eight counter words to 31 below
2^40 - 1 through a hook of the counter SRAM model (define
``SAA_BENCH_PRELOAD``, which the design descriptions set and the scan and
four-state benches do not); the ``saturation`` run then checks updates
without forwarding, at distances 1 to 3, a dump under full-rate flits and a
clear, at the top and through ``dut.u_bank0``. Three RTL copies with a
saturation fault passed the old bench and fail the new one.

========  ========================  ========================
Level     Mutants before            Mutants after
========  ========================  ========================
saa       26 of 30, 19 of 20        27 of 30, 20 of 20
saa_bank  27 of 30, 20 of 20        30 of 30, 20 of 20
========  ========================  ========================

The top's three survivors are a clock gate's test enable, seen only in scan,
``u_core_reset_reg_sync.stage1`` stuck at 1, not analysed, and an SRAM read
enable stuck at 1, seen only as power.

Revision B
----------

The specification's Revision B section was written first and then read by a
reader who had no part in it and had only the requirements, the
specification and the interface. The nine rows that it gave (B1 to B9 in the
design review) were answered in the documents; B1, whether the front holds
toggle credits back while a dump word waits for a bank's dump credit, was
settled from the RTL (a dump word is ready only with every bank's credit),
so the front is the same in both revisions. The RTL changes are three
patches in ``eco/``: the bank's write select clears on a dump
(``clear_q``), the egress sends a dump record only with more than four
credits (``dump_credit_ok``), and ``ID`` reads 0x5AA0_0140. Each
synthesizes to one changed gate and no new flop, far below the
requirements' estimate of 40 gates and two flops; no logic was added to
reach it.

The ECO stage proves the netlist patch (``eco_diff.py``: 831 restructured
endpoints proved equal with ABC ``cec`` and one changed, ``clear_q``),
applies it to the bank's routed database of this build and routes the
touched nets::

    eco: 1 cells added, 1 removed, 0 resized, 0 moved, 1 added or moved of 300

One XOR2 replaces one NOR2, five nets are routed again (16, 1, then 0
violations), and the repair stage keeps round 0. The ECO bank's sign-off
(its own folder) passes lock, design, equivalence, frozen (5 of 5), timing
(setup +2.3 ps at SS, hold +7.3 ps at FF, as the base), DRC, LVS, static
drop and the goals (``cells_added`` 1, ``cells_moved`` 0). It fails bench,
coverage, mutants and gatesim, because no bench patch for revision B
exists yet and the base bench expects a dump to keep the counters, and
``record``, because ``runs/signoff.csv`` has no row of it. The stage's path
for new flops (nearest clock leaf with room, a splice into a chain with the
polarity kept) was exercised only on a scratch patch of two flops, whose
scan flush passed. The top's ECO ran on the top of this dev build, with the bank's ECO views::

    eco: patch of 0 registers, 21 cells, 1 nets replaced, 1 endpoints
    eco: 20 new nets and 36 nets of the base to route again
    5_eco: routed layout as extracted, setup wns 11.9 ps tns 0.0 ps, hold wns 7.2 ps, 0 slew violations
    eco: 21 cells added, 9 removed, 0 resized, 0 moved, 21 added or moved of 300

Its sign-off was run only in part (``--only`` lock, design, equivalence,
frozen, goals, placement, routing, LVS, slack, clocks and electrical), before
the bench patch of revision B landed. Frozen (5 of 5), equivalence, slack,
clocks, electrical, routing and LVS pass, and the goals pass on the outline,
``cells_added`` 21 and ``cells_moved`` 0; the two bench goals had no figure,
since the bench was left out, so the run reads SIGNOFF FAIL on goals.

The bench of revision B is a patch in ``eco/`` (``bench.patch``): the model
clears each word that a dump sends, dump records need more than four
credits, ``ID`` reads 0x5AA0_0140, and three tests ride on the three
``random`` runs (``+then=eco_dumps``, ``eco_held``, ``eco_reset``), since
the sign-off allows twelve runs. ``signoff run --only lock,design,bench`` on
the ECO RTL passes at the top (16 of 16; ``groups_per_cycle`` 1.0,
``window_latency_cycles`` 12, ``eco_held``: record 21 of the last window at
edge 75), and every run passes at the bank, whose check then fails only on
its pending row, removed since. Revision A fails the patched bench in all
three new tests, and ``eco_held`` fails with window credits returned at
e+9. Coverage and mutants of revision B are not run, B3 has no test, and no
full sign-off of either ECO level has run with the patch.

Dev build
---------

Every level was built again with these changes: the partitions from their
placement side by side (the front's routing at 8 threads, 44 minutes and
17.6 GB; the bank's at 4, 19 minutes), their views, then the top from its
floorplan (routing 31 minutes at 8 threads). The front's first routing was
ended by the kernel's out-of-memory killer while other jobs ran beside it,
and was started again. The front's views were deleted once, after they were
written, by a second views session on the same folder, and were written
again; the top's placement was redone with them.

The repair stage on the extracted layout::

    saa_front  routed layout as extracted, setup wns 34.1 ps, hold wns -0.2 ps, 42 slew violations
    saa_front  kept round 1, setup wns 33.2 ps, hold wns 7.0 ps
    saa_bank   kept round 0, setup wns 2.3 ps, hold wns 7.9 ps
    saa        routed layout as extracted, setup wns 11.9 ps, hold wns -3.5 ps
    saa        kept round 1, setup wns 11.9 ps, hold wns 7.2 ps

Sign-off (``signoff run``, from a checkout of the commit named; the
partitions' runs with the bench of commit ``32f9159`` went to folders of
their own):

==========  ==============  ============  ===========  ==========  =========
Level       Verdict         Setup, SS     Hold, FF     Port skew   Drop
==========  ==============  ============  ===========  ==========  =========
saa_bank    SIGNOFF PASS    +2.3 ps       +7.3 ps      19.5 ps     0.36%
saa_front   SIGNOFF PASS    +35.3 ps      +7.0 ps      22.7 ps     0.17%
saa         SIGNOFF OPEN    +17.2 ps      +7.2 ps      33.3 ps     5.38%
==========  ==============  ============  ===========  ==========  =========

The bank's setup margin is thin (+2.3 ps at SS, against +13.3 ps in r08);
it passes, and the ECO adds nothing on its paths. The front's run with the
bench of ``32f9159`` first failed its saturation run, because the front's
design description did not set the preload define that the other levels'
set; commit ``1c74ba7`` sets it.

Flat timing of the whole design passes in both modes (``make flat-timing``,
commit ``32f9159``):

======  ======  =========  ========  ==============
Mode    Corner  Setup WNS  Hold WNS  Level spread
======  ======  =========  ========  ==============
func    SS      +6.3 ps    +24.5 ps  27.8 ps
func    FF      +204.1 ps  +6.2 ps   19.8 ps
shift   SS      +154.4 ps  +24.5 ps  27.8 ps
shift   FF      +501.3 ps  +6.2 ps   19.8 ps
======  ======  =========  ========  ==============

Every driver is annotated. The reset from the top's synchronizer reaches
the front's tables with +134.6 ps at SS (it missed by 40.4 ps in r12), and
the banks with +209.9 ps. The mean register arrivals at SS are 421.4 ps
(top), 414.5 ps (front) and 403.4 to 431.2 ps (banks).

Own scripts on the dev build
----------------------------

``make -k checks`` on the dev build (commit ``32f9159``, 33 minutes):

- scan flush: 8 of 8 chains of the front, 4 of 4 of the bank and 27 of 27
  of the whole design, from the final netlists;
- SLVT share: front 5.8%, bank 4.1%, top 4.2%, against 35%;
- flat timing: passes in both modes at SS and FF (table above);
- four-state check: passes;
- static drop: front 0.17% on both nets and bank 0.18% (VDD) and 0.37%
  (VSS), against 0.5%; the top's check failed, because the top's sign-off
  run that it reads its power from had been ended by the kernel's
  out-of-memory killer while a CI trial and other runs shared the machine,
  so the top's own drop figure comes from a run after its second sign-off
  run (below).

The top's sign-off run was started again once the machine was free.
The second run (``--record``, 41 minutes on a shared machine) gives the
top SIGNOFF OPEN: every check passes but the static drop, whose row is the
``tool:`` row::

    fail drop/VDD: 5.3754 % (at most 2.5), 37.6 mV at u_bank3 (128.139, 37.14)
    port_skew/func/SS/core_clk 0.03333 ns (at most 0.05), u_egress.dump_address[4]$_DFFE_PP_/CLK at 0.388, mean 0.4214
    SIGNOFF OPEN saa (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The own drop check (``make ir-drop-saa``) then reads the top of this build
at 137.4 mW: 12.30 mV (1.76%) on VDD and 11.00 mV (1.57%) on VSS, and
passes. The port skew is 33.3 ps at SS, inside the 40 ps aim, with no change to the
tree beyond the early reset stage. The command's drop figure is the same as
in r12, since the grid did not change.
