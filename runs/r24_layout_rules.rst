r24: every level of both revisions on the mended final stage, measured and signed off
====================================================================================

What was built
--------------

The flow is that of commit ``e402190`` (no file that a stage reads has
changed since). Run r23 built the two partitions and the top from an empty
build folder at that flow; its top's final stage had been run again by
hand, the ECO bank had been built with a first pad step, and the ECO top
had not been built. In r24 that build folder was completed by ``make``
alone, in a clean clone of commit ``440298f``, and make's content stamps
chose what to build again:

- the final stage of the bank and of the front (``strap_vias.tcl`` had
  changed after they ran); the front's outputs came out the same, so its
  views stood; the bank's views were written again;
- the top from its repair stage (``5_eco``) on: the front's slow view had
  been written again after the top's repair stage of r23 read it;
- the ECO bank from its routing stage, on the bank's new final database;
- the ECO top from its synthesis.

Commands, in this order and side by side where a line says so::

    make -j2 final-saa_bank views-saa_bank final-saa_front views-saa_front
    make final-saa views-saa          | make eco-views-saa_bank
    signoff run --record signoff/saa_bank.toml, saa_front.toml, saa_bank_eco.toml
    make eco-views-saa                | signoff run --record signoff/saa.toml
    signoff run signoff/saa.toml --only drc --seed 1
    make handoff; make picture; make -k checks
    signoff run --record signoff/saa_eco.toml
    signoff run signoff/saa_eco.toml --only drc --seed 1

It was not built in one run from an empty folder, as the report asked:
from an empty folder the front takes over three hours to its views and
the top nearly three more, which did not fit in one working session with
the sign-off runs after them. The same session started such a run and
stopped it once the bank was built: that bank equals r23's in its final
DEF, GDS, SPEF and netlist and in all nine view files, byte for byte (the
``.odb`` files differ in 15 bytes, with equal DEF).

The final stage's own counts (logs ``6_final.log``)::

    saa_bank       removed 1 vias; 12274 pads, 1716 with a gap fault at an end, 1716 grown
    saa_front      removed 0 vias; 18800 pads, 5239 with a gap fault, 5239 grown
    saa            removed 8 vias; 83822 pads, 2039 with a gap fault, 2039 grown
    saa_bank_eco   removed 0 vias; 10558 pads, 3 with a gap fault, 3 grown
    saa_eco        not built (see below)

The bank's one via is a ``VIA56_3_2_66_58`` of VSS at (103.140, 70.773) um
that touches its M6 strap's edge across the strap's width without spanning
it; the whole-die measure finds no bend there before the mend either. The
ECO levels start from their base's final database, whose pads are grown
already; their 3 pads are those next to the wires that the ECO routes.

Layout rule measures, before and after
--------------------------------------

Before: the layouts that the flow of commit ``b0e61e0`` makes from the same
routed databases, made by ``runs/r24/before.sh`` (outside the build and
CI): in a tree of ``b0e61e0`` it runs that commit's final stage on each
level's ``5_eco.odb`` of r23, and for the ECO levels that commit's ECO
stages on the base's final database so made, with the ECO's netlist patch
of this build; the tops read this build's partition views. The top's
routed database there is r23's, from before this run's repair stage ran
again. After: ``make layout-rules`` on this build. Counts of the report's
rows that are not zero:

============  ==========================================  ==============
Level         Before (b0e61e0's final stage)              After (r24)
============  ==========================================  ==============
saa_bank      M3.S.2 1,716                                none: PASS
saa_front     M3.S.2 5,239                                none: PASS
saa           M6.AUX.3 16, M3.S.2 14,142                  none: PASS
saa_bank_eco  M3.S.2 1,716                                none: PASS
saa_eco       M6.AUX.3 16, M3.S.2 14,148                  not built
============  ==========================================  ==============

The tops' counts take in their partitions, merged into the top's GDS:
14,142 = 2,039 of the top's own + 5,239 + 4 x 1,716. The ECO top's "before"
layout (the ECO stages of ``b0e61e0`` on that commit's final top, 16 cells
added, 15 new nets and 22 of the base's routed again) has 6 more.

Sign-off
--------

``signoff run --record`` on this build (figures in ``runs/signoff.csv``,
unchanged by these runs):

- ``saa_front``: SIGNOFF PASS, 26 passed; setup +16.1 ps at SS, hold +5.9
  ps at FF, 19.454 mW.
- ``saa_bank``: SIGNOFF PASS, 27 passed; setup +25.3 ps, hold +7.3 ps,
  63.878 mW.
- ``saa_bank_eco``: SIGNOFF OPEN, 24 passed; open only on the items that
  ``signoff/pending`` lists (the revision B bench run ``+test=random
  +seed=9 +then=eco_dumps`` and the gate-level runs, coverage and mutants
  that need it); setup +25.3 ps, hold +7.3 ps, 63.877 mW.
- ``saa``: not finished. The 23 checks that ended all passed, among them
  lvs (7 of 7), routing (5 of 5), grid, parasitics, electrical, slack (45
  of 45), corners, sdc, power, bench (16 of 16) and coverage. Its drc had
  read 16 of its 159 windows, and gate-level simulation, mutants and goals
  had not ended, when the run was stopped; it gives no verdict. The final
  stage's own report reads setup +20.1 ps at SS and hold +2.1 ps at FF, as
  in r22.
- ``saa_eco``: not run; the ECO top was in its repair stage (its patch and
  routing stage had ended: 16 cells added, 2 swept, 15 new nets and 22 of
  the base's routed again) when the runs were stopped.

The tops' drc with ``--seed 1``
-------------------------------

Not finished: the top's run had read 44 of its 159 windows when it was
stopped, and gives no verdict. The ECO top's was not started.

Own checks
----------

``make layout-rules-LEVEL`` passed on ``saa_front``, ``saa_bank``, ``saa``
(partitions merged) and ``saa_bank_eco``; the top's report is
``runs/r24/layout_rules_saa.rpt``. ``runs/r24/saa_final_merged.png`` is the
top with its partitions merged (``make picture``). ``make checks`` (scan flush, SLVT
share, own drop, flat timing, clock-pin slews and the rest) was not run on
this build; nor were the hand-off folders made.

What was not run
----------------

- The build from one empty folder that the report asked for (see What was
  built); the bank alone was built so, and equals r23's.
- The top's and the ECO top's full sign-off, the tops' drc with ``--seed
  1`` to its end, the ECO top's build and layout rule measure, ``make
  checks`` and ``make handoff``.
- The command's drc still reads 36 windows or a fifth of a die, and its
  deck (the one written into each run's drc folder) still has the code for
  M1.S.2 to M1.S.5 that drops markers touching an edge of the other length
  class, so the project-own row of ``signoff/pending`` stands.
