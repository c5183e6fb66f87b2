r25: every level built again from an empty build folder on the mended final stage
==================================================================================

What was built
--------------

The flow is that of commit ``e402190`` (no file that a stage reads has
changed since; the checkout is commit ``d78d944``). r24's build folder was
not at hand for this run, so every level was built again by ``make`` from
an empty build folder, at the thread counts that ``flow/pnr.mk`` pins.
Commands, side by side where a line says so (times UTC of the run's day)::

    15:02  make -j2 final-saa_bank views-saa_bank final-saa_front views-saa_front
    15:04  make -j3 synth-saa eco-synth-saa eco-synth-saa_bank
    16:48  make eco-views-saa_bank          | signoff run --record -j 4 signoff/saa_bank.toml
    17:37  signoff run --record -j 4 signoff/saa_bank_eco.toml
    18:52  make final-saa views-saa         | signoff run --record -j 4 signoff/saa_front.toml
           make layout-rules-saa_bank layout-rules-saa_bank_eco layout-rules-saa_front
    19:41  make -k -j3 floorplan-check-saa_front floorplan-check-saa_bank
             scan-flush-saa_front scan-flush-saa_bank scan-flush-saa_bank_eco
             vt-share-saa_front vt-share-saa_bank vt-share-saa_bank_eco xcheck
             sync-check reset-check reg-reset-check
             ir-drop-saa_front ir-drop-saa_bank ir-drop-saa_bank_eco

The sign-off runs ran at ``nice -n 5`` beside the builds.

Stage times (``scripts/stage_times.sh``), in minutes, with peak memory in
GB, with the other jobs above running beside each stage:

=============  =========  ===========  ==============  ==============  ===========
Level          placement  tree and     routing         repair and      final and
                          shift                        shift repair    views
=============  =========  ===========  ==============  ==============  ===========
saa_front      4.3        4.4 + 2.2    108.6, 17.0 GB  43.2 + 27.8     6.9 + 28.6
saa_bank       3.0        2.4 + 0.8    36.9, 7.9 GB    24.9 + 24.6     2.5 + 3.4
saa_bank_eco   --         --           22.1, 7.9 GB    0.8 + 0.9       2.2 + 3.6
=============  =========  ===========  ==============  ==============  ===========

From the empty folder to the front's last view took 3 h 50 min; the top
started its floorplan then (see The top below).

The final stage's own counts (logs ``6_final.log``), the same as r24's::

    saa_bank       removed 1 vias; 12274 pads, 1716 with a gap fault at an end, 1716 grown
    saa_front      removed 0 vias; 18800 pads, 5239 with a gap fault at an end, 5239 grown
    saa_bank_eco   removed 0 vias; 10558 pads, 3 with a gap fault at an end, 3 grown

Layout rule measures
--------------------

``make layout-rules-LEVEL`` on this build::

    layout-rules: saa_bank PASS
    layout-rules: saa_bank_eco PASS
    layout-rules: saa_front PASS

Before the mend (the flow of commit ``b0e61e0`` on the same routed
databases, run r24): M3.S.2 1,716 at the bank and the ECO bank and 5,239 at
the front; r24's record gives the tops' counts.

Sign-off
--------

``signoff run --record`` on this build. ``runs/signoff.csv`` is unchanged
by these runs: every figure that it records equals r24's.

- ``saa_bank``: SIGNOFF PASS, 28 passed (not applicable: frozen, antenna,
  rebuilt, levels, faults, record); setup +25.3 ps at SS, hold +7.3 ps at
  FF, 63.878 mW, drop 0.36% at the command's power.
- ``saa_bank_eco``: SIGNOFF OPEN, 25 passed; open on bench, gatesim,
  coverage and mutants, the revision B bench run ``+test=random +seed=9
  +then=eco_dumps`` and the runs that need it, which ``signoff/pending``
  lists; setup +25.3 ps, hold +7.3 ps, 63.877 mW.
- ``saa_front``: SIGNOFF PASS, 27 passed (not applicable: frozen, macros,
  antenna, rebuilt, levels, faults, record); setup +16.1 ps, hold +5.9 ps,
  19.454 mW.

The command is still signoff 1.6d. Its drc read 36 of the bank's 128
windows ("the deck ran on 36 of the die's 128 windows; --seed draws
others"), and the deck that it writes into the run still drops each M1 and
M3 spacing marker that touches an edge of the other length class (M1.S.2
to M1.S.5, M3.S.2), so the project's ``tool:`` row in ``signoff/pending``
stands.

Own checks of the partitions and the RTL
----------------------------------------

The partitions' and the RTL's part of ``make checks`` (the command above)
passed, with the figures of r19 and r21::

    vt_share saa_front ... slvt 2427 slvt_pct 6.1 limit_pct 35.0
    vt_share saa_bank ... slvt 895 slvt_pct 6.3 limit_pct 35.0
    vt_share saa_bank_eco ... slvt 895 slvt_pct 6.3 limit_pct 35.0
    ir_drop saa_front VDD power_mw 19.45 drop_mv 1.80 drop_pct 0.26 limit_pct 0.5
    ir_drop saa_front VSS power_mw 19.45 drop_mv 1.56 drop_pct 0.22 limit_pct 0.5
    ir_drop saa_bank VDD power_mw 30.94 drop_mv 1.63 drop_pct 0.23 limit_pct 0.5
    ir_drop saa_bank VSS power_mw 30.94 drop_mv 1.91 drop_pct 0.27 limit_pct 0.5
    scan_flush: PASS, 8 of 8 chains of saa_front
    scan_flush: PASS, 4 of 4 chains of saa_bank
    scan_flush: PASS, 4 of 4 chains of saa_bank_eco
    xcheck: PASS
    sync_check: PASS
    reg_reset_check: PASS, 27738 cases

The floorplan checks of both partitions (21 and 18 items) and the reset
check passed as well. The ECO bank's drop equals the bank's.

The top
-------

The top's synthesis ended at 15:04, its floorplan started at 18:52, once
the front's last view was written. Its stages to routing took 9.2 min and
its routing 33.5 min (12.3 GB). Its repair stage on the extracted layout
read (log ``5_eco.log``)::

    5_eco: routed layout as extracted, setup wns 20.1 ps tns 0.0 ps, hold wns -8.9 ps, 0 slew violations
    5_eco: hold margin 5.0 ps
    5_eco: round 1, repaired with estimates on the changed nets, setup wns 20.1 ps tns 0.0 ps, hold wns 7.0 ps, 0 slew violations
    5_eco: round 1, 51 cells new or resized, 102 nets routed again
    5_eco: round 1, routed layout as extracted, setup wns 20.1 ps tns 0.0 ps, hold wns 2.1 ps, 0 slew violations
    5_eco: round 2, repaired with estimates on the changed nets, setup wns 20.1 ps tns 0.0 ps, hold wns 7.1 ps, 0 slew violations
    5_eco: round 2, 5 cells new or resized, 10 nets routed again

and was in the detailed routing of its second round when this record was
written; its hold after the routed first round is r22's +2.1 ps. The
top's later stages, its views, and the ECO top's stages after its
synthesis had not run.

What was not run
----------------

- The top's and the ECO top's layouts on this build, their full sign-off,
  their drc with ``--seed 1``, their layout rule measures, ``make checks``
  and ``make handoff``: the partitions took 3 h 50 min to their views from
  the empty folder, and the top's stages did not end before this record was
  written.
- ``make signoff`` as one command: the targets above are its first phases,
  run as separate commands so that the top's synthesis and the ECO
  syntheses ran beside the partitions.

Files: ``runs/r25/layout_rules_saa_front.rpt`` (the front's report of
``make layout-rules-saa_front`` on this build).
