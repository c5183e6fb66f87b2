Runs
====

Each row is a run that decided something. Its record holds the tool's own
lines, the diagnosis and what followed. Setup figures are at SS in mode
``func``; a dash marks a figure that the stage does not give yet.

======  ==========  ==========  =========  ========  ========  ========  =======  ==========
Run     Level       Stage       WNS (ps)   TNS (ps)  Hold      Overflow  DRC      Area (um2)
======  ==========  ==========  =========  ========  ========  ========  =======  ==========
r01     saa_front   synthesis   --         --        --        --        --       5,020
r01     saa_bank    synthesis   --         --        --        --        --       1,635
r01     saa         synthesis   --         --        --        --        --       855
r02     saa_front   placement   +6.7       0         --        --        --       11,212
r02     saa_bank    placement   +23.7      0         --        --        --       10,868
r02     saa         placement   +1.0       0         --        --        --       76,394
r04     saa_bank    sign-off    +20.5      0         +3.9      0         0        10,868
r05     saa_front   routing     -101.3     --        -70.7     0         11,260   11,212
r07     saa_front   global rt.  +1.1       --        +10.0     0         --       11,212
r08     saa_bank    sign-off    +13.3      0         +6.4      0         0        10,868
r09     saa_front   sign-off    -140.1     -7,850    -2.7      0         0        11,212
r09     saa         sign-off    -181.4     --        -3.4      0         0        76,111
r10     saa_front   release     -140.1     -7,850    -2.7      0         0        11,212
r10     saa         release     -73.7      --        +6.8      0         0        76,111
r10     saa_front   repair      -60.3      -1,539    -1.8      0         0        11,212
r10     saa         repair      -1.7       -1.7      -14.0     0         0        76,111
r11     saa_front   sign-off    +36.0      0         +3.5      0         0        11,212
r11     saa         global rt.  +23.1      --        +11.2     0         2        76,111
r12     saa_bank    release     +13.9      0         +5.6      0         0        10,868
r12     saa_front   release     +22.6      0         -7.9      0         0        11,212
r12     saa         repair      +11.9      0         +4.0      0         0        76,110
r12     saa         sign-off    +11.9      0         +0.8      0         0        76,110
r13     saa_bank    sign-off    +2.3       0         +7.3      0         0        10,868
r13     saa_front   sign-off    +35.3      0         +7.0      0         0        11,212
r13     saa         sign-off    +28.5      0         +7.2      0         0        76,110
r13     saa_bank    ECO         +2.3       0         +7.3      0         0        10,868
r13     saa         ECO         +11.9      0         +7.2      0         0        76,110
r14     saa_front   release     +35.3      0         +7.0      0         0        11,212
r14     saa_bank    release     +2.3       0         +7.3      0         0        10,868
r14     saa         release     +17.2      0         +7.2      0         0        76,110
r14     saa_bank    ECO rel.    +2.3       0         +7.3      0         0        10,868
r14     saa         ECO rel.    +17.5      0         +7.2      0         0        76,110
r15     saa_front   release     +35.3      0         +7.0      0         0        11,212
r15     saa_bank    release     +2.3       0         +7.3      0         0        10,868
r15     saa         release     +17.2      0         +7.2      0         0        76,110
r15     saa_bank    ECO rel.    +2.3       0         +7.3      0         0        10,868
r15     saa         ECO rel.    +17.5      0         +7.2      0         0        76,110
r16     saa_front   sign-off    +35.3      0         +7.0      0         0        11,212
r16     saa_bank    sign-off    +2.3       0         +7.3      0         0        10,868
r16     saa         sign-off    +18.2      0         +7.4      0         0        76,110
r16     saa_bank    ECO         +2.3       0         +7.3      0         0        10,868
r16     saa         ECO         +18.2      0         +7.4      0         0        76,110
r17     saa_front   release     +35.3      0         +7.0      0         0        11,212
r17     saa_bank    release     +2.3       0         +7.3      0         0        10,868
r17     saa         release     +18.2      0         +7.4      0         0        76,110
r17     saa_bank    ECO rel.    +2.3       0         +7.3      0         0        10,868
r17     saa         ECO rel.    +18.2      0         +7.4      0         0        76,110
r18     saa_bank    placement   -3.5       -20.7     --        --        --       10,868
r18     saa_front   placement   -3.6       -3.6      --        --        --       11,212
r18     saa         tree        -9.4       -12.7     --        --        --       76,110
r18     saa_bank    sign-off    +25.3      0         +7.3      0         0        10,868
r18     saa_front   repair      -15.2      -15.2     +7.0      0         --       11,212
r19     saa_front   sign-off    -1.5       -1.5      +5.7      0         0        11,212
r19     saa_front   sign-off    +16.1      0         +5.9      0         0        11,212
r19     saa_bank    sign-off    +25.3      0         +7.3      0         0        10,868
r19     saa_bank    ECO         +25.3      0         +7.3      0         0        10,868
r19     saa         repair      +35.5      0         +6.4      0         0        76,110
r20     saa         sign-off    +24.9      0         +7.5      0         0        76,111
r20     saa_eco     sign-off    +24.9      0         +7.5      0         0        76,111
r21     saa_front   sign-off    +16.1      0         +5.9      0         0        11,212
r21     saa_bank    sign-off    +25.3      0         +7.3      0         0        10,868
r21     saa_bank    ECO         +25.3      0         +7.3      0         0        10,868
r21     saa         sign-off    +18.6      0         +7.8      0         0        76,111
r21     saa_eco     sign-off    +18.5      0         +7.8      0         0        76,111
r22     saa         sign-off    +20.1      0         +2.1      0         0        76,111
r22     saa_eco     sign-off    +20.1      0         +7.1      0         0        76,111
r24     saa_front   sign-off    +16.1      0         +5.9      0         0        11,212
r24     saa_bank    sign-off    +25.3      0         +7.3      0         0        10,868
r24     saa_bank    ECO         +25.3      0         +7.3      0         0        10,868
r25     saa_front   sign-off    +16.1      0         +5.9      0         0        11,212
r25     saa_bank    sign-off    +25.3      0         +7.3      0         0        10,868
r25     saa_bank    ECO         +25.3      0         +7.3      0         0        10,868
======  ==========  ==========  =========  ========  ========  ========  =======  ==========

Synthesis rows give the cell area, the others the core area. The routing row
of the front gives its setup and hold at global route and the detailed
router's violations when the session ended. The top's sign-off rows give the
worst output setup. The release rows come from ``make signoff`` on a clean
clone, with the functional hold at FF. The top's repair row is a trial
against the front's r09 views, read before its repair round. The top's
global-route row of r11 gives the figures after the global-route repair and
the detailed router's violations when it stopped. The top's repair row of
r12 gives its kept round, extracted, with the detailed router's violations
after it. The ECO rows of r13 give the ECO stage's repair figures,
extracted, for the bank with its sign-off's hold. The r14 rows are the
release run of ``beaf4c7``, with each level's worst setup over every path
group of its sign-off, and the r15 rows the second release run, of
``2b2854a``, whose ECO top was finished by hand. The r16 rows are the dev
build with the partitions' pins under the top's straps, each level's
sign-off with its hold at FF. The r17 rows are the release run of
``6dc5e9d`` (release 1.1), ``make release`` on a clean clone, every level
under the release bars, with its hold at FF. The r18 rows are the 1.1 GHz
grade at 909 ps on the dev build: each level placed with release 1.1's
flow, the bank signed off after the repair and grid changes, and the
front's routed repair at a 423 ps scan budget. The r19 rows are the dev
build at 909 ps after the scan restitch change: the front's fifth build at
its sign-off (one toggle input short, read by the repair stage against
another reference register) and its sixth, the bank and the ECO bank at
their sign-off, and the top's kept repair round against the sixth front,
with two slew violations on its tie net left. The r20 rows are the top and
the ECO top on the frozen outline at their sign-off, with hold at FF. The
r21 rows are a dev build of every level from an empty folder after the
register unit's change, each level at its sign-off with hold at FF. The
r22 rows are the top and the ECO top laid out again once the top's flow
held the core reset's budget through the bypass, at their sign-off. The
r24 and r25 rows are the partitions and the ECO bank on the final stage
that removes supply vias drawn past their strap and grows the grid's M3
pads at short gaps, at their sign-off with hold at FF: r24 completed an
earlier build folder, r25 built them again from an empty one.

Records:

- r01, trial synthesis and the choice of ``NUM_BINS`` (r01_synthesis.rst)
- r02, trial placement of every level (r02_placement.rst)
- r03, bench, coverage and mutants on the RTL (r03_function.rst)
- r04, the bank to GDS and its first full sign-off (r04_bank_signoff.rst)
- r05, the first routing of the front, not converged (r05_front_route.rst)
- r06, the scan shift simulation, SLVT share and flat timing (r06_own_scripts.rst)
- r07, the front's clock tree, scan order and global route (r07_front_tree.rst)
- r08, the bank signed off (r08_bank_signoff.rst)
- r09, the front routed and through sign-off, and the top against early views (r09_front_top_route.rst)
- r10, the repair stage on the extracted layout, the front's scaled capacitance, the top's routing layers and the release run of ``227b268`` (r10_repair_stage.rst)
- r11, the front's queue registers and its sign-off pass, and the top's routing at the banks' edges (r11_front_queue.rst)
- r12, the top's routing at the partitions' edges, the top routed and through sign-off, the repair stage's choice of round and the release run of ``170a0bb`` (r12_top_route.rst)
- r13, timing views against flat timing, the early reset stage, repeatable tree stages, the static drop and its own check, the new bench checks, revision B and its ECO stage, and a dev build of every level (r13_closure.rst)
- r14, the release run of both revisions (release 1.0, commit ``beaf4c7``), its repeatability against the dev build, the ECO stages and the release bars (r14_release.rst)
- r15, a second release run, of ``2b2854a``, from an empty folder: the same verdicts and every database of r14, the third phase of ``make signoff`` out of memory and the rest run by hand (r15_release.rst)
- r16, the top's static drop closed by design: supply pins under the top's straps, M7 at half pitch over the banks, the prediction and a dev build of every level with every level at SIGNOFF PASS (r16_static_drop.rst)
- r17, the release run of both revisions (release 1.1, commit ``6dc5e9d``) under the release bars, every level at SIGNOFF PASS, byte-equal to the dev build of r16, and the cause of the own drop check's higher bank figure (r17_release.rst)
- r18, the 1.1 GHz grade: the measurement at 909 ps by path class, the repair margins, the repair of scan shift and port hold on the extracted layout, the bank's grid at its SRAMs, the partitions' scan budgets, the bank at SIGNOFF PASS and the front not yet closed (r18_speed_grade.rst)
- r19, the 1.1 GHz grade on a dev build, the partitions closed: the scan restitch's wire buffers, the repair stages' reference register, the front and the bank at SIGNOFF PASS, the ECO bank, the top and its tie net (r19_closure.rst)
- r20, the top on the frozen outline and the banks' clock-pin slews: the floorplan check's die item, the top's east strip, bank 0's clock tap, the top at SIGNOFF PASS and the ECO top open on the listed bench item (r20_top_outline.rst)
- r21, the register unit when a core reset meets an access: the cause, the two reset checks failing before the change and passing after it, every level built again and signed off, and flat timing's miss in scan shift on the top's reset branch (r21_register_reset.rst)
- r22, the top's flow holding its part of the core reset's path through the synchronizer bypass to its budget: the paths that the flow did not hold, the budget, flat timing failing on r21 and passing on both tops laid out again, and their sign-off (r22_reset_budget.rst)
- r23, the M6 bends and the M3 gaps at short ends in the final GDS: their cause, the final stage's via and pad mends and the layout rule measure (r23_layout_rules.rst)
- r24, every level of both revisions on the mended final stage but the ECO top: layout rule counts before and after, and the partitions' and the ECO bank's sign-off (r24_layout_rules.rst)
- r25, every level built again from an empty build folder on the mended final stage: the partitions and the ECO bank equal to r24, and the top unfinished (r25_rebuild.rst)
