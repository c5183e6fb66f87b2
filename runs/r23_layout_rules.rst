r23: M6 bends at the window grid's strap ends and M3 pad ends near wires
========================================================================

What was found
--------------

The top's and the ECO top's final GDS of r22 (commit ``b0e61e0``) bend on
M6 (rule M6.AUX.3 of the design rule manual, which forbids a bend on M4 to
M7) at the ends of the window SRAMs' M5 straps, for example at (224.510,
157.380) and (226.670, 187.620) um. The command's drc reads 36 windows or a
fifth of the top's die in one run, and did not read those places in r22.

Cause, read off the layout: where a window SRAM's M5 strap ends inside an
M6 strap of the top's grid, pdngen lays the via array ``VIA56_3_2_66_58``
(parameters, no generate rule) on the covered part of the M6 strap, with
its M6 box on the strap's south edge. The database gives that box 220 nm;
the GDS that the flow streams draws it 222 nm tall, 1 nm past the strap's
edge on each side, so the merged M6 has two concave corners under each such
via: 8 vias, 16 corners.

The new whole-die measures (``make layout-rules``, ``scripts/layout_rules.py``)
also found M3 pads of the grid's M2 to M5 via stacks, 90 x 34 nm, whose
34 nm ends stand 21 nm from a wire's side, where the manual asks 25 nm
(M1-M3 Design Rules, M1.S.2, which applies to M3). The technology LEF gives
the router 18 nm there, and the command's deck drops such markers (its code
for M1.S.2 keeps only pairs that touch no edge over 36 nm). Counts on the
layouts built before the mend in this run: bank 1,716, front 5,239, top
2,039 (in its own rows).

Mend (commit ``e402190``)
-------------------------

In each level's final stage, before the GDS:

- ``flow/common/strap_vias.tcl`` removes a supply via whose metal on M4 to
  M7 overhangs the strap it lands on, and a via array with parameters and
  no generate rule that touches its strap's edge across the strap's width
  without spanning it. It removed 8 vias at the top and none in the
  partitions; each window strap keeps its other vias to the M6 straps.
- ``flow/common/pad_spacing.py`` (KLayout, on a first GDS of the database)
  finds each pad with a gap fault at an end and picks the least growth in y
  to 37 or 38 nm that leaves no gap fault of the manual's rules and adds no
  metal inside the router's end-of-line keep-out (LEF58_EOLKEEPOUT of M3);
  ``flow/common/pad_growth.tcl`` replaces the pad's box. Every pad found
  was grown (bank 1,716, front 5,239, top 2,039); none was left.

A first version without the keep-out test grew the bank's pads into the
keep-out of 8 wire ends; the command's routing check failed the bank on
``rules/Lef58EolKeepOut/M3`` (8). With the test, ``signoff run
signoff/saa_bank.toml --only routing`` passes (5 of 5 items).

Results
-------

Built in this run from an empty build folder at the flow of commit
``e402190``: both partitions to their final stage and views, the top to
its views (its final stage run again, by the same command as the flow's
stage but outside make, once the via test was in), and the
ECO bank (at the first version of the pad step). ``make layout-rules-LEVEL``
on the final GDS (whole die, partitions merged into the top)::

    layout-rules: saa_bank PASS
    layout-rules: saa_front PASS
    layout-rules: saa PASS      (0 bends on M4 to M7, 0 gap faults on M2, M3, M8, M9)

The top's final stage log::

    remove_overhanging_vias: removed 8 vias
    pad_spacing: 83822 pads, 2039 with a gap fault at an end, 2039 grown, 0 that no growth clears

``signoff run signoff/saa.toml --only drc,routing --seed 1`` on the top
(seed 1 draws windows that cover the first place of the M6 bends): routing
PASS (5 of 5 items). Its drc was stopped unfinished, after 49 of its 159
windows, and gives no verdict.

What was not run
----------------

- No full ``signoff run`` of any level on this layout: the partitions' and
  the top's sign-off, the ECO levels and the own checks other than the
  layout rule measures are not run on it. The figures of r21 and r22 in
  the README stand for the layouts that those runs built, not for this one.
- The ECO top was not built; the ECO bank was built before the keep-out
  test and must be built again.
- The top's setup and hold after the final stage are not read again; the
  final stage changes supply metal only (8 vias fewer, pads 3 or 4 nm
  taller), and no signal wire or cell.

Files: ``runs/r23/saa_final_merged.png`` (``make picture``, the top with
its partitions merged) and ``runs/r23/layout_rules_saa.rpt`` (the top's
report of ``make layout-rules-saa``).
