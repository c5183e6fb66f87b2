r14: release run of both revisions
==================================

``make signoff`` ran on a clean clone of commit ``beaf4c7``, from 22:55 on
26 December (UTC), with an empty build folder. It built both partitions side
by side, the top, the bank's ECO and the top's ECO, ran the ``signoff``
command on all five configurations, wrote the hand-off folders and ran the
project's own scripts. Every figure below comes from this run unless a
paragraph names another source. Release 1.0 is this commit and this run.

Other jobs shared the machine for part of the run: a CI trial of a later
commit (23:40 to 23:50, while the front was routing), bench checks of the
``held_close`` test, and the ``--release`` runs of the partitions and the
top described below. One of them cost a result, as the section on the top
explains.

Verdicts
--------

The ``signoff`` command on each configuration (setup at SS and hold at FF,
worst over both modes)::

    SIGNOFF PASS saa_front: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS saa_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN saa (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN saa_bank_eco (not signed off): 29 passed; open: record; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN saa_eco (not signed off): 28 passed; open: ir, levels, record; not applicable: antenna, rebuilt, faults

=============  ========  ========  =========  =======  =======  ==============  =========
Configuration  Setup     Hold      Port skew  Drop     DRC      Mutants         Coverage
                                                                (all, control)  (lines,
                                                                                branches)
=============  ========  ========  =========  =======  =======  ==============  =========
saa_front      +35.3 ps  +7.0 ps   22.7 ps    0.17%    0        29/30, 19/20    100%,
                                                                                98.8%
saa_bank       +2.3 ps   +7.3 ps   19.5 ps    0.36%    0        30/30, 20/20    100%,
                                                                                97.3%
saa            +17.2 ps  +7.2 ps   33.3 ps    5.38%    0        27/30, 20/20    100%,
                                                                                98.7%
saa_bank_eco   +2.3 ps   +7.3 ps   19.5 ps    0.36%    0        27/30, 20/20    100%,
                                                                                97.3%
saa_eco        +17.5 ps  +7.2 ps   33.3 ps    5.38%    0        26/30, 20/20    100%,
                                                                                98.7%
=============  ========  ========  =========  =======  =======  ==============  =========

The top's and the ECO top's drop is the command's figure with the locked
SRAM power added to the SRAMs' own Liberty power, the ``tool:`` rows
``saa:ir`` and ``saa_eco:ir``; the own check below stands in for it. The
bank's ECO is open only on ``record``, since ``runs/signoff.csv`` had no
row of it, and the ECO top on that row, its own missing row and ``levels``,
which reads the ECO bank's OPEN report.

The top's first sign-off in this run was ended by the kernel's
out-of-memory killer at 01:44, after 13 of its checks had passed, while a
``--release`` run of the top, a ``--record`` run of the ECO bank, the
top's ECO stage and the ECO bank's sign-off shared the machine's 47 GB. ``make signoff`` went on, and so reports a failure at its end. The
same command, ``signoff run signoff/saa.toml``, was run again into the
same folder on the same build at 01:46 (it took 65 minutes, beside the
top's ECO stage, the ECO bank's sign-off and ``--record`` run and the ECO
top's sign-off), and its verdict is the one above. The ``--release``
run of the top that was killed with it was started again later.

The ECO bank's figures were then written by ``signoff run
signoff/saa_bank_eco.toml --record`` on the same build (31.6 minutes),
whose only failure was its stale pending row, since removed; the ECO top has
no such run yet.

Revision B's mutants in this run come from the bench patch of
``beaf4c7``. Its saturation run cleared its preloaded words at the first
dump, so the ECO bank's three survivors (counter positions 1, 13 and 15 at
saturation) and one of the ECO top's are saturation mutants. The bench
patch of ``5b2afa0`` preloads the words again after each clearing dump,
and ``signoff run --only lock,design,bench,mutants`` on the ECO RTL then
catches 30 of 30 at the ECO bank and 27 of 30 at the ECO top, whose three
survivors are the base top's. That bench is not part of this release run.

Build
-----

Stage times at the pinned thread counts (4 threads, routing and repair of
the front and the top at 8; the tree includes the shift-mode stage, the
views their three corners):

==========  ==========  ==========  ==========  ==========  ==========
Level       placement   tree        routing     repair      views
==========  ==========  ==========  ==========  ==========  ==========
saa_front   2.4 min     3.0 min     45.7 min,   16.3 min    13.8 min
                                    17.7 GB
saa_bank    0.9 min     1.7 min     16.4 min,   0.6 min     1.9 min
                                    8.3 GB
saa         7.0 min     2.2 min     22.1 min,   21.8 min    3.8 min
                                    11.6 GB
==========  ==========  ==========  ==========  ==========  ==========

The repair stage on the extracted layout::

    saa_front  routed layout as extracted, setup wns 34.1 ps tns 0.0 ps, hold wns -0.2 ps, 42 slew violations
    saa_front  kept round 1, setup wns 33.2 ps, hold wns 7.0 ps
    saa_bank   kept round 0, setup wns 2.3 ps, hold wns 7.9 ps
    saa        routed layout as extracted, setup wns 11.9 ps tns 0.0 ps, hold wns -3.5 ps, 0 slew violations
    saa        kept round 1, setup wns 11.9 ps, hold wns 7.2 ps

Repeatable builds
-----------------

``scripts/compare_builds.sh`` compares two build folders stage by stage:
the list of each stage's inputs with their checksums, and the checksum of
every database, netlist, SPEF, DEF, GDS and hand-off view (a GDS with its
dates zeroed, a SPEF without its date line). The second build is the dev
build of r13, whose stages were made over several sessions at the same
thread counts.

The script compared 97 files of the five build folders and reports FAIL,
for the reasons below. Every stage database, netlist, SPEF, DEF and GDS of
every level and of both ECOs is equal between the two builds, 96 of the 97
files in all::

    saa_front     5_route.odb                equal    88928864563cad66  88928864563cad66  equal
    saa_bank      6_final.gds                equal    8903a96d0d412b88  8903a96d0d412b88  equal
    saa           6_final.odb                differ   aff9975310af6a2f  aff9975310af6a2f  equal
    saa_eco       6_final.odb                equal    0dcb8e4772d481b0  0dcb8e4772d481b0  equal
    saa           views/saa_slow.lib         differ   04eaa4451f4ef21a  4f2da4066e0ee513  DIFFERS
    compare_builds: FAIL, 97 files compared, and some inputs or databases differ or are missing

- The top's slow Liberty view holds the same lines in another order: on
  two output pins, the timing groups of ``core_clk`` and ``reg_clk`` come
  in the opposite order. ``write_timing_model`` orders a pin's clocks by
  no fixed key. Sorted, the two files are equal; the typical and fast
  views happen to agree.
- The top's input lists differ in ``flow/saa/config.tcl``. The dev top was
  built before commit ``f651487`` added the ``PARTITION_BUILD`` settings,
  which the base build leaves unset, and its stages were kept. Every
  database of the top is equal all the same.
- Both ECO synthesis stamps list the design files, whose bench run list
  changed after the dev build; the netlists are equal.

The partitions' and the ECOs' stages had equal input lists and gave equal
databases, so those builds repeat exactly at these thread counts. No second
build of one commit from an empty folder has been compared.

The ECOs
--------

Both ECOs ran as scripted stages on the routed bases of this run.

The bank's ECO (``eco/bank_read_clear.patch``, the write select clears on a
dump)::

    eco_diff: 7333 endpoints, 1 changed in simulation, 831 restructured with equal simulation, which cec must prove
    eco_diff: cec proves 831 restructured endpoints equal, 0 differ
    eco_diff: cec proves the patched base equal to the patched netlist at 1 endpoints
    eco: patch of 0 registers, 1 cells, 1 nets replaced, 0 endpoints
    eco: 0 new nets and 5 nets of the base to route again
    5_eco: kept round 0, setup wns 2.3 ps, hold wns 7.9 ps
    eco: 1 cells added, 1 removed, 0 resized, 0 moved, 1 added or moved of 300

One XOR2 (``eco_cell_1``) replaces one NOR2 (``_18968_``). The stage took
11 minutes, 10 of them routing.

The top's ECO (``eco/egress_credit_hold.patch`` and
``eco/revision_id.patch``, on the top's routed base with the ECO bank's
views)::

    eco_diff: 4763 endpoints, 252 changed in simulation, 348 restructured with equal simulation, which cec must prove
    eco_diff: cec proves 346 restructured endpoints equal, 2 differ
    eco_diff: net 4580 of the base takes the new function of net 4519, for 253 changed endpoints
    eco_diff: cec proves the patched base equal to the patched netlist at 256 endpoints
    eco: patch of 0 registers, 21 cells, 1 nets replaced, 1 endpoints
    eco: added 21 cells, swept 8 cells that drove nothing
    eco: 20 new nets and 36 nets of the base to route again
    5_eco: kept round 0, setup wns 11.9 ps, hold wns 7.2 ps
    eco: 21 cells added, 9 removed, 0 resized, 0 moved, 21 added or moved of 300

The changed endpoints (252 in simulation and 2 more that ``cec`` finds
different, among them the egress data, pop and credit registers) all lie
behind one net of the base, which takes the new function, and ``cec``
proves the patched base equal to the patched netlist there. The stage took 35 minutes, 29 of them routing the 56 nets at 8
threads.

Figures before and after:

=====================  ===========  ===========  ===========  ===========
Figure (sign-off)      saa_bank     saa_bank     saa          saa
                       base         ECO          base         ECO
=====================  ===========  ===========  ===========  ===========
setup at SS            +2.3 ps      +2.3 ps      +17.2 ps     +17.5 ps
hold at FF             +7.3 ps      +7.3 ps      +7.2 ps      +7.2 ps
port skew at SS        19.5 ps      19.5 ps      33.3 ps      33.3 ps
cell area              2,060.36     2,060.43     1,259.70     1,260.62
                       um2          um2          um2          um2
signal wire length     116,504 um   116,546 um   138,747 um   138,835 um
power (workload, TT)   83.20 mW     83.20 mW     368.88 mW    368.88 mW
cells added, removed,  --           1, 1, 0, 0   --           21, 9, 0, 0
resized, moved
=====================  ===========  ===========  ===========  ===========

Both tops' power counts each bank at 83.2 mW from a bank's own run, as the
command's notes say, and each SRAM with the locked estimate on top of its
Liberty power.

Own scripts
-----------

``make -k checks`` at the end of the run, on both revisions::

    scan_flush: PASS, 8 of 8 chains of saa_front
    scan_flush: PASS, 4 of 4 chains of saa_bank
    scan_flush: PASS, 27 of 27 chains of saa
    scan_flush: PASS, 4 of 4 chains of saa_bank_eco
    scan_flush: PASS, 27 of 27 chains of saa_eco
    vt_share saa_front cells 39315 lvt 12081 rvt 24963 slvt 2271 slvt_pct 5.8 limit_pct 35.0
    vt_share saa_bank cells 13382 lvt 4461 rvt 8372 slvt 549 slvt_pct 4.1 limit_pct 35.0
    vt_share saa cells 8501 lvt 3588 rvt 4559 slvt 354 slvt_pct 4.2 limit_pct 35.0
    vt_share saa_bank_eco cells 13382 lvt 4461 rvt 8372 slvt 549 slvt_pct 4.1 limit_pct 35.0
    vt_share saa_eco cells 8513 lvt 3588 rvt 4567 slvt 358 slvt_pct 4.2 limit_pct 35.0
    flat_timing saa func slow setup_wns_ps 6.3 setup_tns_ps 0.0 hold_wns_ps 24.5 hold_tns_ps 0.0 arrival_spread_ps 27.8 unannotated 0
    flat_timing saa func fast setup_wns_ps 204.1 setup_tns_ps 0.0 hold_wns_ps 6.2 hold_tns_ps 0.0 arrival_spread_ps 19.8 unannotated 0
    flat_timing saa shift slow setup_wns_ps 154.4 setup_tns_ps 0.0 hold_wns_ps 24.5 hold_tns_ps 0.0 arrival_spread_ps 27.8 unannotated 0
    flat_timing saa shift fast setup_wns_ps 501.3 setup_tns_ps 0.0 hold_wns_ps 6.2 hold_tns_ps 0.0 arrival_spread_ps 19.8 unannotated 0
    flat_timing saa_eco func slow setup_wns_ps 6.3 setup_tns_ps 0.0 hold_wns_ps 24.5 hold_tns_ps 0.0 arrival_spread_ps 27.8 unannotated 0
    flat_timing saa_eco func fast setup_wns_ps 204.1 setup_tns_ps 0.0 hold_wns_ps 6.3 hold_tns_ps 0.0 arrival_spread_ps 19.8 unannotated 0
    flat_timing saa_eco shift slow setup_wns_ps 154.4 setup_tns_ps 0.0 hold_wns_ps 24.5 hold_tns_ps 0.0 arrival_spread_ps 27.8 unannotated 0
    flat_timing saa_eco shift fast setup_wns_ps 501.3 setup_tns_ps 0.0 hold_wns_ps 6.3 hold_tns_ps 0.0 arrival_spread_ps 19.8 unannotated 0
    xcheck: PASS
    ir_drop saa VDD power_mw 137.41 drop_mv 12.30 drop_pct 1.76 limit_pct 2.5
    ir_drop saa VSS power_mw 137.41 drop_mv 11.00 drop_pct 1.57 limit_pct 2.5
    ir_drop saa_bank VSS power_mw 28.08 drop_mv 2.50 drop_pct 0.36 limit_pct 0.5
    ir_drop saa_front VSS power_mw 17.65 drop_mv 1.20 drop_pct 0.17 limit_pct 0.5
    ir_drop saa_bank_eco VSS power_mw 28.08 drop_mv 2.50 drop_pct 0.36 limit_pct 0.5
    ir_drop saa_eco VDD power_mw 137.41 drop_mv 31.42 drop_pct 4.49 limit_pct 2.5
    ir_drop: FAIL

Every check passed but the own drop check of the ECO top, which read 4.49%.
The script fed the ECO top at its partitions' supply pins, as it feeds a
partition, because it told the top apart by the name ``saa`` alone. With
that fixed (commit ``bb5f43a``), the same script on the same build feeds
the ECO top at the 280 bump points of each supply and reads what the base
top reads::

    ir_drop saa_eco VDD power_mw 137.41 drop_mv 12.30 drop_pct 1.76 limit_pct 2.5
    ir_drop saa_eco VSS power_mw 137.41 drop_mv 11.00 drop_pct 1.57 limit_pct 2.5
    ir_drop: PASS

The ECO top's scan flush runs its chains through the ECO bank's netlist and
the front's, so both revisions' chains are flushed from the top's pins.
The floorplan and scan check, which ``make checks`` leaves out, was run
after ``make signoff`` on the same build (``make check-floorplan-LEVEL``):
17 of 17 items pass at the front, 20 of 20 at the bank and 18 of 18 at the
top.

Release bars
------------

``signoff run --release`` on the same build, one configuration at a time
or two side by side, after each one's ``make signoff`` run::

    SIGNOFF PASS saa_front: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS saa_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS saa_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL saa (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL saa_eco (not signed off): 29 passed; failed: ir, record; not applicable: antenna, rebuilt, faults

The ECO bank's run came after its ``--record`` run and read that row, with
its pending row removed. Under the release bars an open item fails, so
the top fails on its static drop alone, the ``tool:`` row, and the ECO top
on that row and on its missing record row; its ``levels`` item passes
there.

Misses and what was not checked
-------------------------------

- ``make signoff`` ended with a failure status after 269.7 minutes, for
  two reasons: the top's first sign-off was killed by the out-of-memory
  killer, and the verdict above is from the same command run again on the
  same build; and the own drop check of the ECO top failed on a fault of
  the script, fixed after the run. A release run should
  have the machine to itself.
- The static drop of the top and of the ECO top stays a ``tool:`` row. The
  command's figure, 5.38% on VDD and 4.81% on VSS, counts the locked SRAM
  power on top of the SRAMs' own Liberty power; the own check stands in.
- The ECO top has no row in ``runs/signoff.csv``: no ``--record`` run of it
  was made, for lack of time and memory beside the other runs, so its
  ``record`` item stays pending. Its ``levels`` item read the ECO bank's
  report from before that bank's record was written.
- The repeatability record compares this build with the dev build of r13,
  not two builds from an empty folder, and the top's input lists differ in
  one settings file. The top's slow Liberty view orders two pins' arcs
  differently between the two builds.
- The views stage's stamp lists the GDS and SPEF by their raw checksum,
  which covers their dates, so every new GDS makes the views run again.
- The review row B3 test (``held_close``, commit ``57157bd``) and the
  revision B saturation fix (commit ``5b2afa0``) came after this commit, so
  neither ran in this release run. Both passed in ``signoff run --only``
  checks of the RTL, and the later CI runs them.
- The bank's setup margin is +2.3 ps at SS, in both revisions.
- The views give each partition's clock port the slew read on the routed
  top of r12, fixed in the views stage.
