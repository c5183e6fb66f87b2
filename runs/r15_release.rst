r15: second release run, of 2b2854a
====================================

``make signoff`` ran on a clean clone of commit ``2b2854a``, from 04:41 on
27 December (UTC), with an empty build folder. That commit is release 1.0
(``beaf4c7``) with the bench test of review row B3 (``held_close``), the
revision B saturation fix, the own drop check's fix for the ECO top and
the build comparison script; it changes no RTL, constraint or flow stage.
The run had two aims: a release run whose benches include those tests, and
a second build from an empty folder to compare with r14's. Release 1.0
stays ``beaf4c7`` and run r14: this run did not finish as one
``make signoff``, as the section on the top's ECO says.

Other jobs shared the machine for much of the run: on the dev build, the
ECO bank's sign-off and the top's static drop alone (04:45 to 05:00) and
the ECO top's ``--record`` run, whose first three tries the out-of-memory
killer ended at 05:15, 05:59 and 06:24 and whose fourth, with ``--only``,
wrote its rows (06:29 to 06:56); bench runs of a revision B bench change on
scratch clones (05:06 to 06:20); a CI trial of ``04837f3`` (07:04 to
07:24); and the ``--release`` runs below.

Verdicts
--------

The ``signoff`` command on each configuration (setup at SS and hold at FF,
worst over both modes)::

    SIGNOFF PASS saa_front: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS saa_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN saa (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS saa_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN saa_eco (not signed off): 29 passed; open: ir, record; not applicable: antenna, rebuilt, faults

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
saa_bank_eco   +2.3 ps   +7.3 ps   19.5 ps    0.36%    0        30/30, 20/20    100%,
                                                                                97.3%
saa_eco        +17.5 ps  +7.2 ps   33.3 ps    5.38%    0        27/30, 20/20    100%,
                                                                                98.7%
=============  ========  ========  =========  =======  =======  ==============  =========

Every timing, layout and power figure equals r14's, in both revisions.
With the saturation fix the ECO bank catches 30 of 30 mutants (27 in r14)
and the ECO top 27 of 30 (26), as the ``--only`` runs after r14 had shown.
The tops' three survivors are the base top's: a clock gate's test enable
stuck at 0, seen only in scan; an SRAM read enable stuck at 1, seen only as
power; and ``u_core_reset_reg_sync.stage1`` stuck at 1, which releases the
register port's copy of the core reset one ``reg_clk`` edge sooner. Its
only effect is on a write of 1 to ``STATUS`` in the first cycles after
``core_rst_n`` rises, whose outcome the interface leaves free (commit
``51a9e03``, Registers), and on the ready synchronizer, which the init
holds low for much longer, so no test of the interface can catch it.

The top's drop is the command's figure with the locked SRAM power added to
the SRAMs' own Liberty power, the ``tool:`` row ``saa:ir``; the own check
below stands in for it.

The top's ECO
-------------

The kernel's out-of-memory killer ended the top's ECO stage at 07:59, in
its routing step, while the top's sign-off (10.6 GB), the ECO
bank's sign-off (7.7 GB) and about 25 GB of Verilator compiles of those two
runs shared the machine's 47 GB. No job outside ``make signoff`` was
running then: a ``--release`` run of the front had been ended by the same
killer at 07:48 and its compiles at 07:50. The third phase of
``make signoff`` alone therefore needs more memory than the machine has;
commit ``7877207`` takes the ECO bank's sign-off out of that phase and gives
each sign-off four tools at once, and no full run has used it yet.

``make signoff`` would have gone on to sign off the ECO top without its
layout and then built the ECO stage again inside ``make handoff``. It was
stopped at 08:16, while the top's sign-off ran on to its verdict above, and
the rest was run by hand on the same build with the same commands:

- ``make eco-views-saa``, 08:16 to 08:37, which ran the ECO stage again
  from its failed routing step (21 minutes, 15 of them routing, at 11.7 GB);
- ``signoff run signoff/saa_eco.toml -j 4``, from 08:46, into its own
  folder;
- ``make handoff`` (both revision folders, 27 files each);
- the own checks of ``make -k checks`` but the ECO top's drop, from 08:46,
  and the ECO top's drop after its sign-off, whose power report it reads.

The ECO stages gave what they gave in r14::

    eco: 1 cells added, 1 removed, 0 resized, 0 moved, 1 added or moved of 300
    eco: 21 cells added, 9 removed, 0 resized, 0 moved, 21 added or moved of 300

The ECO top's sign-off, run by hand as above with ``-j 4`` (78 minutes),
is open on its static drop, the ``tool:`` row ``saa_eco:ir``, and on its
record row, which commit ``2b2854a`` lacks; its ``levels`` item passes on
the ECO bank's PASS. Its figures equal those of r14 and the rows that
commit ``04837f3`` recorded.

Build
-----

Stage times at the pinned thread counts (4 threads, routing and repair of
the front and the top at 8; the tree includes the shift-mode stage, the
views their three corners), longer than r14's where other jobs shared the
machine:

==========  ==========  ==========  ==========  ==========  ==========
Level       placement   tree        routing     repair      views
==========  ==========  ==========  ==========  ==========  ==========
saa_front   3.8 min     4.5 min     50.5 min,   19.9 min    17.6 min
                                    17.7 GB
saa_bank    1.8 min     2.2 min     21.2 min,   0.8 min     2.1 min
                                    8.2 GB
saa         9.0 min     3.5 min     23.4 min,   23.3 min    4.8 min
                                    11.6 GB
==========  ==========  ==========  ==========  ==========  ==========

The repair stage on the extracted layout gave the rounds of r14::

    saa_front  routed layout as extracted, setup wns 34.1 ps tns 0.0 ps, hold wns -0.2 ps, 42 slew violations
    saa_front  kept round 1, setup wns 33.2 ps, hold wns 7.0 ps
    saa_bank   kept round 0, setup wns 2.3 ps, hold wns 7.9 ps
    saa        routed layout as extracted, setup wns 11.9 ps tns 0.0 ps, hold wns -3.5 ps, 0 slew violations
    saa        kept round 1, setup wns 11.9 ps, hold wns 7.2 ps

Repeatable builds
-----------------

``scripts/compare_builds.sh`` compared this build with r14's, two builds
from an empty folder at the same thread counts::

    saa_front     5_route.odb                equal    88928864563cad66  88928864563cad66  equal
    saa           6_final.odb                equal    aff9975310af6a2f  aff9975310af6a2f  equal
    saa           views/saa_slow.lib         equal    04eaa4451f4ef21a  04eaa4451f4ef21a  equal
    saa_eco       synth/netlist.v            differ   761fbfb46f3860aa  761fbfb46f3860aa  equal
    compare_builds: FAIL, 97 files compared, and some inputs or databases differ or are missing

All 97 files are equal: every database, netlist, SPEF, DEF and GDS of the
five build folders (the GDS with its dates zeroed, the SPEF without its
date line) and every hand-off view. The top's slow Liberty view, whose
arcs came in another order between r14 and the dev build, is equal here.
The script reports FAIL because one input list differs: the ECO top's
synthesis lists ``designs/saa_eco.json``, whose bench run list gained the
``held_close`` run after ``beaf4c7``; its netlist is equal. Every other
stage had the same inputs, so the flow repeats exactly from an empty folder
at these thread counts. The hand-off manifests of this run are kept as
``runs/r15/revision_a.sha256`` and ``revision_b.sha256``; they differ from
r14's only in the GDS and SPEF files, by their dates.

Own scripts
-----------

``make -k checks`` but the ECO top's drop (``make ir-drop-saa_eco`` after
the ECO top's sign-off), on both revisions; every check passed with the
figures of r14::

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
    ir_drop saa_eco VDD power_mw 137.41 drop_mv 12.30 drop_pct 1.76 limit_pct 2.5
    ir_drop saa_eco VSS power_mw 137.41 drop_mv 11.00 drop_pct 1.57 limit_pct 2.5

The own drop check of the ECO top, fixed after r14, now reads on this
build what the base top reads. The floorplan and scan check was not run on
this build.

Release bars
------------

``signoff run --release`` on this build, each into its own folder with
``-j 4``::

    SIGNOFF PASS saa_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS saa_front: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL saa (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The bank's run took 30 minutes, from 06:43, beside the routing of the top;
the front's first try from 07:28 was ended by the out-of-memory killer, a
second one was stopped at 08:16 a minute after its start to leave room for
the ECO stage, and the third, from 09:17, took 32 minutes; the top's took 69 minutes, from
08:31. The top fails on its static drop alone, the ``tool:`` row, as in
r14. The revision B configurations were not run under ``--release`` here;
in r14 the ECO bank passed and the ECO top failed on its drop and its
missing record row.

Misses and what was not checked
-------------------------------

- ``make signoff`` did not finish as one command: the out-of-memory killer
  ended the top's ECO stage in its third phase, with no other job running,
  and the rest was run by hand as described above. The recipe has changed
  since (``7877207``) and has not run in full.
- The static drop of the top and of the ECO top stays a ``tool:`` row, as
  in r14; the command's figure is 5.38% on VDD and 4.81% on VSS.
- The ECO top's ``record`` item is open in this run, because commit
  ``2b2854a`` has no row of it in ``runs/signoff.csv``; its rows came with
  commit ``04837f3``.
- The revision B bench change of ``0525103`` (a dump's clear left pending
  where its record fits several cut points) and the interface note of
  ``51a9e03`` came after this commit, so this run did not include them.
- The floorplan and scan check (``make check-floorplan-LEVEL``) was not run
  on this build.
- The bank's setup margin is +2.3 ps at SS, in both revisions, as in r14.
- The views still give each partition's clock port the slew read on the
  routed top of r12.
