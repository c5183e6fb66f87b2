# Bunyonyi-SAA

Bunyonyi-SAA is the power-aware switching-activity accumulator of one processor
quadrant of the emulator compute chip. It takes credited 512-bit toggle flits
from the processor array, counts each group's toggles into 40-bit saturating
per-bin counters held in 40 SRAM macros, keeps per-domain window totals in two
more, and sends window records and counter dumps to the trace unit. It is built
in ASAP7 as a top level `saa` with five hardened partitions: one front
`saa_front` and four counter banks `saa_bank`.

The main branch builds the 1.1 GHz speed grade: `core_clk` at 909 ps at SS
(0.63 V, 100 C), with the chip's outside delays in ns, the outline at RTL
freeze and the same function, pipeline and cycle counts. A build that passes
at 909 ps passes every 1.0 GHz limit too (specification, section Speed
grades), so one build serves both grades. Release 2.0, the release of that
grade, has not been made yet: see Release 2.0 below for what the dev build
r24 has reached. Release 1.1 (commit `6dc5e9d`, run r17) stays the signed-off
release at 1.0 GHz and is built from its commit. Release 1.1's GDS was made
by the final stage before it removed supply vias drawn past their strap and
grew the M3 pads at short gaps, and has not been measured by `make
layout-rules`.

![Routed top with its partitions merged](runs/r16/saa_final_merged.png)

The picture shows the routed top of run r16: the front strip on the west
side, the four banks with their SRAM columns, and the top's two window
SRAMs on the east edge.

## Release 2.0: the 1.1 GHz grade (in progress)

Release 2.0 is the 1.1 GHz grade of the specification's section Speed
grades: `core_clk` at 909 ps at SS, the same function, outline, pipeline
and cycle counts, and the port budgets derived again from the 879 ps that
a level-to-level path has after the 30 ps of uncertainty (specification,
Port budgets). It has not been released. Run records r18 to r25 give the
measurement at 909 ps and each attempt, with its paths and the reason for
the next. Where the dev build stands: r24 (record
`runs/r24_layout_rules.rst`) and r25 (record `runs/r25_rebuild.rst`) are
builds on the flow of commit `e402190`, whose final stage removes supply
vias that the GDS draws past their strap and grows the grid's M3 pads where
a short end stands closer to a wire than the design rule manual asks. r25
built every level again from an empty build folder: the front, the bank
and the ECO bank came out with r24's final-stage counts and every figure
that `signoff run --record` records, and give SIGNOFF PASS (front, bank)
and SIGNOFF OPEN on listed items only (ECO bank); `make layout-rules`
passes on all three. The top's last finished mended layout is r24's (commit
`d78d944`), on which `make layout-rules` passes but whose sign-off did not
finish (every check that ended passed; drc, gate-level simulation, mutants
and goals had not ended); r25's top had not finished its stages when its
record was written, and the ECO top has no mended layout yet. The rows of
the top and the ECO top therefore give r22, whose layouts have the faults
that the mend removes.
The own checks in the partitions' rows (SLVT, own drop, scan flush) are
r25's, and equal r19's and r21's; r25 also passed the floorplan, four-state,
synchronizer, reset and register reset checks. `make checks` on the tops
has not been run on the mended layout:

| Configuration | State on the dev build | Setup at SS | Hold at FF | Run |
| --- | --- | --- | --- | --- |
| `saa_front` | SIGNOFF PASS (`signoff run --record`): 19.45 mW, SLVT 6.1%, own drop 0.26% VDD and 0.22% VSS, scan flush 8 of 8 chains | +16.1 ps (sign-off) | +5.9 ps (sign-off) | r24 and r25; own checks r25 |
| `saa_bank` | SIGNOFF PASS (`signoff run --record`): 63.88 mW, SLVT 6.3%, own drop 0.23% VDD and 0.27% VSS at the specification's SRAM power, scan flush 4 of 4 chains | +25.3 ps (sign-off) | +7.3 ps (sign-off) | r24 and r25; own checks r25 |
| `saa` | SIGNOFF PASS (`signoff run --record`, 29 passed): die 232.20 x 328.86 um on the outline at RTL freeze, 292.03 mW; scan flush 27 of 27 chains, SLVT 4.4%, own drop 0.39% VDD and 0.40% VSS, every partition clock pin within 0.2 ps of its views' slew; flat timing passes in both modes | +20.1 ps (sign-off) | +2.1 ps (sign-off) | r22 |
| `saa_bank_eco` | SIGNOFF OPEN (`--record` wrote its figures): every check passes but the revision B bench run `+test=random +seed=9 +then=eco_dumps`, which stops on its own set-up check at 909 ps, and the gate-level runs, coverage and mutants that need it; all are listed in `signoff/pending`. 1 cell added, 1 removed, 0 moved | +25.3 ps (sign-off) | +7.3 ps (sign-off) | r24 and r25 |
| `saa_eco` | SIGNOFF OPEN (`--record` wrote its figures): `goals` and every other check pass but the same listed bench item with its gate-level runs, coverage and mutants, and `levels`, which waits on the ECO bank. 22 cells added, 3 removed, 0 moved (22 of 300); 292.03 mW; flat timing passes in both modes | +20.1 ps (sign-off) | +7.1 ps (sign-off) | r22 |

Both grades side by side, revision A (release 1.1 is signed off; the
1.1 GHz column is the dev build, not a release):

| Target | Limit | 1.0 GHz, release 1.1 (r17) | 1.1 GHz, dev build (partitions r21, r24 and r25, tops r22) |
| --- | --- | --- | --- |
| `core_clk` at SS | 1000 ps, 909 ps | 1000 ps | 909 ps |
| Setup at SS (sign-off) | at least 0 | front +35.3, bank +2.3, top +18.2 ps | front +16.1, bank +25.3, top +20.1 ps |
| Hold at FF (sign-off) | at least 0 | front +7.0, bank +7.3, top +7.4 ps | front +5.9, bank +7.3, top +2.1 ps |
| Flat timing, setup at SS and hold at FF | at least 0 | +6.3 ps, +6.1 ps | mode func +20.1 ps, +1.2 ps; mode shift +145.2 ps, +1.2 ps |
| Levels' mean clock arrivals | within 50 ps, 45 ps | 28.1 ps | 29.9 ps |
| Die of the top | the outline at RTL freeze | 232.200 x 328.860 um | 232.200 x 328.860 um |
| SLVT share per level | at most 35% | front 5.8%, bank 4.1%, top 4.2% | front 6.1%, bank 6.3%, top 4.4% |
| Power (sign-off, partitions at their own) | none | top 265.9 mW | top 292.03 mW |
| Whole-design drop at the command's power | at most 3% | 1.09% VDD, 1.22% VSS (r16) | 1.20% VDD, 1.34% VSS |
| Groups per cycle, closing flit to first record | 1.0, at most 14 cycles | 1.0, 12 | 1.0, 12 |
| Sign-off | SIGNOFF PASS | all five PASS | front, bank and top PASS; ECO bank and ECO top open on the listed bench item |

Open for release 2.0:

- On the mended layout: no top has a finished sign-off or a finished drc
  with `--seed 1`; the ECO top is not built, so it has no layout rule
  measure; `make checks` on the tops and the hand-off folders of both
  revisions are not made; one `make signoff` from a clean checkout has not
  been run to its end. The figures of the top and the ECO top above are
  r22's.

- The release run, from a clean clone with a copy of the locked limits
  beside it and an empty build folder, and its comparison with the dev
  build by `scripts/compare_builds.sh`, are not made. Release 1.1's took
  4 h 31 min (r17).
- The revision B bench item `+test=random +seed=9 +then=eco_dumps` stops
  on its own set-up check at 909 ps at the ECO bank and the ECO top
  (`signoff/pending`); the bench stays as it stood at release 1.1, so
  release 2.0 cannot pass the release bars at those two configurations
  while the row stands.
- The front's mutant survivor 12 stays listed (run record r17): the bench
  is locked for this grade.
- The top's hold at FF is +2.1 ps at sign-off and +1.2 ps in flat timing
  (r22, on bank 3's dump data into the top's egress), below the 5 ps that
  the repair stage aims for; r21 read +7.8 ps and +5.9 ps.

The trial ECO of run r21 on the routed top, an inverter beside the bypass
multiplexer for the core reset's branch to the front, is kept as
`runs/r21/reset_branch_trial.tcl`, outside the flow, the build and CI. The
layout of r22 does not need it; it runs at commit `3980310`, on a copy of
that commit's routed top. `runs/r24/before.sh`, also outside the build and
CI, makes the layouts of the flow of commit `b0e61e0`, before the final
stage's via and pad mends, from a build folder's routed databases, in a
tree of that commit that it unpacks, and measures them with `make
layout-rules`' script; the new layout does not need it.

## Release 1.1 at 1.0 GHz: targets and results

Revision A is the base design. Revision B adds the two ECOs after netlist
freeze (the specification's section Revision B): the bank's dump becomes
read-and-clear, the top sends dump records only while more than four egress
credits remain, and `ID` reads 0x5AA0_0140. The front is the same in both
revisions.

Release 1.1 is commit `6dc5e9d`, run r17: `make release` (`make signoff`
with the release bars on every run) on a clean clone with an empty build
folder. All five configurations, the front, the bank, the top, the ECO bank
and the ECO top, give SIGNOFF PASS under the release bars, the top's static
drop included, and the project's own checks all pass. Its databases and
hand-off files equal those of the dev build r16 byte for byte. What it
leaves open or did not run is listed after the table. Since release 1.0 (`beaf4c7`, run r14,
built again as r15), each partition lays its supply pins where the top's M7
straps land, the top lays M7 at half its pitch over the bank column, and
the locked limits judge the drop at the SRAM Liberty's own power; run r16
built those changes as a dev build. The figures below come from r17 unless
a row names another run.

| Target | Limit | Revision A | Revision B | Run |
| --- | --- | --- | --- | --- |
| Groups per cycle, back-to-back same-word updates included | at least 1.0 | 1.0 | 1.0 | r17 |
| Closing flit to first window record | at most 14 cycles | 12 | 12, with dump records held | r17 |
| Setup at SS, routed and extracted (sign-off) | WNS at least 0 | front +35.3, bank +2.3, top +18.2 ps | bank +2.3, top +18.2 ps | r17 |
| Hold at FF, routed and extracted (sign-off), both modes | WNS at least 0 | front +7.0, bank +7.3, top +7.4 ps | bank +7.3, top +7.4 ps | r17 |
| Flat timing of the whole design, both modes | WNS at least 0 | setup +6.3 ps at SS, hold +6.1 ps at FF; level means within 28.1 ps | setup +6.3 ps at SS, hold +6.1 ps at FF; level means within 28.1 ps | r17 |
| Port skew of the top at SS | at most 50 ps (aim 40 ps) | 32.5 ps | 32.5 ps | r17 |
| Static drop, partitions, fed at their pins alone | at most 0.5% | bank 0.36%, front 0.24% | bank 0.36% | r17 |
| Static drop, top, from the bumps, at the SRAM Liberty's power | at most 2.5% | 1.08% VDD, 1.14% VSS | 1.08% VDD, 1.14% VSS | r17 |
| Static drop of the whole design in one network | at most 3% | own check 0.44% VDD, 0.50% VSS at the specification's power (r17), 1.09% and 1.22% at the Liberty's (r16) | | r17, r16 |
| Cells added or moved by an ECO | at most 300 per level | | bank 1 added, 1 removed, 0 moved; top 21 added, 9 removed, 0 moved | r17 |
| SLVT share per level | at most 35% | front 5.8%, bank 4.1%, top 4.2% | bank 4.1%, top 4.2% | r17 |
| Placed cells | about 104,000 | 101,233 routed (front 39,315, 4 x 13,382 bank, top 8,390) | top +12 | r17 |
| Bench, coverage, mutants | every run, 90% lines and branches, 26 of 30 and 14 of 20 | pass; mutants front 29, bank 30, top 28 of 30 | pass; mutants bank 30, top 28 of 30 | r17 |
| Scan flush through every chain | every chain | 27 of 27 at the top, 8 of 8 front, 4 of 4 bank | 27 of 27 at the top, 4 of 4 bank | r17 |
| Sign-off at every level | SIGNOFF PASS | front, bank and top PASS, under the release bars | ECO bank and ECO top PASS, under the release bars | r17 |
| Release bars (`signoff run --release`, `make release`) | SIGNOFF PASS | front, bank and top PASS | ECO bank PASS, ECO top PASS | r17 |

The top's drop is now judged as the top really feeds its partitions. Each
bank draws its current at its 476 pins per net and the front at its 222,
one under each crossing of an M7 strap with an M6 stripe, where the command
drew each partition's whole current at the centres of its full-width
stripes before. On the layout of r15 the command read 3.76% on VDD and
3.36% on VSS at the Liberty power, with the worst node on a bank's pins;
in r16 the worst node is a window SRAM's own pin, and the bank pins drop
about 1 mV. Run record r16 gives the breakdown before and after and the
prediction made before the build.

What release 1.1 leaves open or did not run (run record r17):

- No sign-off item is open: `signoff/pending` holds no row.
- Release 1.1 has the register port hang of the report "Register port
  hangs when a core reset asserts during an access to a core-side
  register", mended in commit `842283a`, which no release holds yet.
- The release runs could not compare the lock: no copy of the locked
  limits lay beside the clean clone, so `lock` was not applicable in each
  run. `signoff lock` in the working tree of the same `signoff/` folder
  gives LOCK PASS.
- The floorplan and scan check was not part of `make checks` and was not
  run on the release build; CI runs it on the front. On the main branch
  `make checks` now runs it on every level of revision A.
- The whole-design drop at the Liberty power (`IR_DROP_SRAM=table`) was run
  on r16, not r17, whose databases are the same.
- Two builds of one commit from an empty folder have not been compared;
  the release build equals the dev build r16, which was made stage by
  stage, in all 97 files that `scripts/compare_builds.sh` compares.
- The own drop check at the Liberty power reads the bank at 0.47% and
  0.51% where the command reads 0.33% and 0.36%, because the analysis
  feeds a pin only where a grid node lies inside it, and 25 of the bank's
  476 pin boxes per net hold none (run record r17). The check is the more
  pessimistic and is left as it is.
- One mutant of the front survives with no test that catches it: bit 20
  of the malformed-flit counter stuck at 0 at its adder, seen only after
  2^20 malformed flits (run record r17). The front's control survivor, the
  reset value of the queue's head select, no test from the ports can tell
  apart (run record r11).
- Two mutants survive at the top in both revisions, a clock gate's test
  enable stuck at 0 and the reset synchronizer's first stage stuck at 1;
  the scan flush and `make sync-check` see them, and the specification
  says why no bench test at the ports can.

Release 1.1 stays buildable from its commit (`git checkout 6dc5e9d`, then
`make release`), at 1.0 GHz. Release 1.0 stays buildable from its commit
(`git checkout beaf4c7`, then `make signoff`). Its record is r14: the front and the bank give SIGNOFF
PASS, also under the release bars, and the top and the ECO top give SIGNOFF
OPEN on the static drop alone, which the limits of that commit counted at
8.0 mW for each counter macro (5.38% on VDD and 4.81% on VSS). r15 built it
again from an empty folder with the same figures.

The RTL is frozen at commit `b9c6708`. A later change to `rtl/` must name the
report, review finding or failing test that calls for it, and the
specification records the outline of every level at the freeze, which the
sign-off configurations hold as goals. Two changes have been made since
(specification, Outline at RTL freeze): the front's input queue, called
for by the front's setup in its sign-off report of r10, and the register
unit, called for by the report "Register port hangs when a core reset
asserts during an access to a core-side register" (commit `842283a`, run
r21). Revision B changes
nothing in `rtl/`: its RTL is the three patches in `eco/`. The commits after
release 1.0 change no RTL. They change the flow where r16 says, add `make release`, add bench
checks (the counter macro model's read and write pairs, the tests of review
row B3 and of saturated dumps in revision B), and add own checks. The
commits after release 1.1 set `core_clk` to 909 ps, derive the port
budgets again, change the flow where run records r18 to r20 and r22 say,
and make the register unit's change of r21.

The project's own scripts cover what the `signoff` command does not: the
scan shift simulation through every chain (`make scan-flush-LEVEL`), flat
timing across the hierarchy with the mean clock arrival of every level
(`make flat-timing`), the SLVT share (`make vt-share-LEVEL`), the
four-state check of the top's control outputs after reset (`make xcheck`),
the edge check of the two synchronizer modules alone (`make sync-check`),
the check that no register reads an asserting core reset that does not set
it, on both revisions flattened to gates (`make reset-check`), the
simulation of the register unit with a core reset meeting each access
(`make reg-reset-check`),
the static drop of each level with the specification's SRAM power
(`make ir-drop`) and of the whole design in one network
(`make ir-drop-flat`), the partitions' clock-pin slews on the routed top
against those that their views assume (`make clock-pin-slew`) and the
floorplan and scan check, which also holds each level's die to the outline
at RTL freeze (`make check-floorplan-LEVEL`, or
`make floorplan-check-LEVEL` on what the flow has left), and the layout
rule measures over each level's whole final GDS (`make layout-rules`): no
bend on M4 to M7, and the gaps at short edges of M2, M3, M8 and M9 by the
design rule manual's classes of edge length. The command's drc runs the
kit's deck on some windows of a large die only, and that deck's code for
the spacing rules of M1 to M3 misses an end of 36 nm or less near a longer
edge; the measures stand in for those rules, and `signoff/pending` lists
the item with its reason. `make checks` runs
them all on both revisions, the floorplan check on revision A (`make
checks-eco` runs them on revision B alone, with the ECO top and bank and
the shared front). `scripts/path_classes.tcl` groups a stage database's
worst setup paths by class, with cell and wire delay and the Vt of their
cells.
`scripts/compare_builds.sh` compares two build folders stage by stage. Only
SIGNOFF PASS from the command signs a level off. `signoff/pending` lists
every known miss with its figure and cause.

## Using the repository

You need the tools installed on the project's build machine: the `signoff`
command (the project's sign-off), Yosys with `read_slang`, OpenROAD with
OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make and Python 3, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | What it does |
| --- | --- |
| `make -j6 --output-sync=target test` | the CI test: function checks with coverage and mutants at every level and the revision B bench of both ECO levels, side by side, the front through placement with its floorplan check, the early constraint check of every level, the synchronizer edge check, the two reset assertion checks and the layout rule measures on a clean test layout and on one with a fault of each kind |
| `make synth` | synthesis of every level into `build/LEVEL/synth/` |
| `make place` | floorplan, power grid and placement of every level |
| `make final-LEVEL views-LEVEL` | clock tree, routing, repair on the extracted layout, GDS and hand-off views of a level |
| `make signoff` | both revisions of every level to GDS, the `signoff` command on each, the hand-off folders and the own scripts |
| `make release` | `make signoff` with the release bars on every run (`signoff run --release`), under which an open item fails; as in every full run, the `record` check compares the main figures with `runs/signoff.csv` |
| `make eco-rtl` | the revision B RTL and bench: the patches in `eco/` applied to copies under `build/eco/` |
| `make eco-final-LEVEL eco-views-LEVEL` | the ECO stage of the bank or the top on its routed base, GDS and views |
| `make views` | the hand-off folders of both revisions, `build/handoff/revision_a` and `revision_b`, each with a checksum manifest |
| `make picture` | the picture of the routed top with its partitions merged |
| `make checks` | the own scripts on every level of both revisions (`make checks-eco` for revision B alone) |
| `make layout-rules-LEVEL` | the layout rule measures over a level's whole final GDS: no bend on M4 to M7, and the gaps at short edges of M2, M3, M8 and M9 |
| `scripts/compare_builds.sh A B` | stage-by-stage comparison of two build folders: each stage's input list and database checksum |
| `scripts/stage_times.sh BUILD` | each flow stage's time and peak memory in a build folder, from the time file beside its log |
| `make check-floorplan-LEVEL` | the floorplan and scan check of a placed level |
| `signoff run signoff/LEVEL.toml` | the sign-off of one level |

`build/` holds every generated file. The documents are in `doc/`: the
specification, the interface, the design review and the integration notes.
Run records are in `runs/`.
