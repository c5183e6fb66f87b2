# Bunyonyi-SAA

Bunyonyi-SAA is the power-aware switching-activity accumulator of one processor
quadrant of the emulator compute chip. It takes credited 512-bit toggle flits
from the processor array, counts each group's toggles into 40-bit saturating
per-bin counters held in 40 SRAM macros, keeps per-domain window totals in two
more, and sends window records and counter dumps to the trace unit. It is built
in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as a top level `saa` with five
hardened partitions: one front `saa_front` and four counter banks `saa_bank`.

![Placed front partition, bank partition and top level](runs/layout.png)

The picture shows the placed front strip, one bank with its five mirrored
SRAM pairs along the north half, and the top with the partitions as
abstracts (run r02).

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Groups per cycle, back-to-back same-word updates included | at least 1.0 | 1.0 | r03, bench `test=workload`; r08 |
| Closing flit to first window record | at most 14 cycles | 12 | r03, every bench run with windows; r08 |
| Setup at SS after placement, ideal clocks | WNS at least -50 ps | front +7.3, bank +23.7, top +1.0 ps | r07, r02 |
| Setup at SS, bank routed and extracted | WNS at least 0 | +13.3 ps | r08 |
| Hold at FF, bank routed and extracted, both modes | WNS at least 0 | +6.4 ps | r08 |
| Setup at SS and hold at FF, front routed and extracted | WNS at least 0 | +36.0 ps, +3.5 ps (sign-off) | r11 |
| Setup at SS and hold at FF, top routed and extracted | WNS at least 0 | +11.9 ps, +0.8 ps (sign-off, partitions by their timing views); flat timing of the whole design -40.4 ps, -25.3 ps | r12 |
| Static drop, bank and front | at most 0.5% | bank 0.37%, front 0.20% | r08, r11 |
| Static drop, top, from the bumps | at most 2.5% | 5.38% VDD, 4.81% VSS, with 8.0 mW counted for each counter macro (see `signoff/pending`) | r12 |
| SLVT share per level | at most 35% | front 5.8%, bank 4.1%, top 4.4% (final) | r12 |
| Start utilization | front 50%, bank 46% | front 50.0%, bank 45.5% (set by the SRAM row) | r02 |
| Channels between partitions | at most 12 um | 10.26 um | r02 |
| Placed cells | about 104,000 | 101,299 routed (front 39,476, 4 x 13,365 bank, top 8,363) | r12 |
| Bench, coverage, mutants | every run, 90% lines and branches, 26 of 30 and 14 of 20 | pass at every level, coverage in CI | r03, r08 |
| Sign-off at every level, base and ECO revisions | SIGNOFF PASS | bank PASS; front PASS (FAIL in the release run of r12); top OPEN on its static drop alone, a pending row; ECOs not started | r08, r11, r12 |

The figures come from the runs that the records name. Those of r12 come
from the flow of commit `cda6420` and the commits before it, on the bank's
and the front's dev builds; those of r11 from the flow of commit `1da7d92`;
the release run of r12 rebuilt commit `170a0bb` (moved on to `76686bb`
before the top's stages) from a clean clone in 178 minutes.

The design is not signed off. The bank passes its whole sign-off (r08, and
in the release runs of r10 and r12). The front passes its whole sign-off
(r11), since two registers were added to its input queue after the RTL
freeze; in the release run of r12 its rebuilt layout failed on hold (-7.9 ps
at FF) and slew, because the repair stage kept its unrepaired round, which
the stage's choice of round now rules out (r12) and no release run has
confirmed yet. The top routes clean since the top's floorplan keeps M7 off
strips along the partitions' east and west edges, where the detailed router
had left vias whose M6 pieces met the partitions' blockage (r11, r12); it
has a GDS, and its full sign-off run gives SIGNOFF OPEN: every check passes
but the static drop (setup +11.9 ps at SS, hold +0.8 ps at FF, port skew 45.5 ps, no DRC,
slew or capacitance miss; r12). Its drop reads 5.38%, with about 8 mW
counted for each counter macro where the requirements take 2.5 mW (see
`signoff/pending`). Flat timing of the whole design fails: setup -40.4 ps at SS from the
top's core reset synchronizer into the front's tables, and hold -25.3 ps at
FF on inputs timed against the top's reference register (r12). The two
ECOs are not started.
`signoff/pending` lists every known miss with its figure and cause.

The RTL is frozen at commit `b9c6708`. A later change to `rtl/` must name the
report, review finding or failing test that calls for it, and the
specification records the outline of every level at the freeze, which the
sign-off configurations hold as goals. One change has been made since, to
the front's input queue, called for by the front's setup in its sign-off
report of r10 (specification, Outline at RTL freeze).

The project's own scripts cover what the `signoff` command does not: the
scan shift simulation through every chain (`make scan-flush-LEVEL`, passing
on all 27 chains of the routed design in r12), flat timing across the
hierarchy (`make flat-timing`, passing on the bank alone and failing on the
front alone and on the whole design), the SLVT share (`make
vt-share-LEVEL`), the four-state check of the top's control outputs after
reset (`make xcheck`, passing in r12) and the floorplan and scan check
(`make check-floorplan-LEVEL`).

## Using the repository

You need the tools installed on the project's build machine: the `signoff`
command (the project's sign-off), Yosys with `read_slang`, OpenROAD with
OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make and Python 3, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | What it does |
| --- | --- |
| `make test` | the CI test: function checks with coverage and mutants at every level, the front through placement with its floorplan check, and the early constraint check of every level |
| `make synth` | synthesis of every level into `build/LEVEL/synth/` |
| `make place` | floorplan, power grid and placement of every level |
| `make final-LEVEL views-LEVEL` | clock tree, routing, repair on the extracted layout, GDS and hand-off views of a level |
| `make signoff` | every level to GDS, the `signoff` command on each and the own scripts |
| `make checks` | the own scripts on every level |
| `make check-floorplan-LEVEL` | the floorplan and scan check of a placed level |
| `signoff run signoff/LEVEL.toml` | the sign-off of one level |

`build/` holds every generated file. The documents are in `doc/`: the
specification, the interface, the design review and the integration notes.
Run records are in `runs/`.
