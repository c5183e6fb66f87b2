r12: the top's routing at the partitions' edges
===============================================

The top of r11 had no routed layout: its detailed router ended at one or two
M6 violations of a dump-channel wire at a bank's east edge. This run record
holds the two changes that followed, what each run gave, and the top's
results.

A retry in the routing stage
----------------------------

The routing stage now keeps the router's result as ``5_route_unclean.odb``
when violations are left, takes the wires off the nets that the violation
report names and routes them again from their guides (twice at most), then
every signal net once (commit ``170a0bb``). A level that routes clean never
enters the retry. With the changed stage, the bank's and the front's routing
stages were run again: each ``5_route.odb`` has the same checksum as before
(bank 1,228 s at 4 threads, front 3,123 s at 8 threads), so no later stage
of either changed.

The first top run with the retry stopped when the router was done: the
database keeps a bus bit's name with its brackets escaped, as the report
writes it, and the first form of the lookup took the escapes off. No
database was written, and the 51 minutes of detailed routing were lost. The
stage now writes ``5_route_unclean.odb`` before it tries anything. The
second run repeated the first exactly: 3,604 violations after the first pass,
2 from pass 35 to the end of pass 60, 51 minutes at 8 threads, 13.6 GB::

    violation type: Metal Spacing
        srcs: inst:u_bank0 net:dmp_data\[79\]
        bbox = (205.4940, 260.4800) - (205.5570, 260.5120) on Layer M6
    violation type: Short
        srcs: inst:u_bank0 net:dmp_data\[83\]
        bbox = (205.4930, 265.4720) - (205.4940, 265.5040) on Layer M6

The first retry routed those two nets again: 17 violations after its first
pass, then 20, 18 and 5, and between 4 and 11 up to pass 19. It was stopped
in its twentieth pass, since it was not converging and the memory was
needed for the next run.

Diagnosis: the M7 tracks at the bank's edge
-------------------------------------------

The wires of the two nets, read from ``5_route_unclean.odb`` (``u_bank0``
spans x = 50.784 to 205.494 um):

- ``dmp_data[79]`` climbs on M7 at x = 205.584 um from y = 247.184 to
  260.496 um and drops there through a short M6 piece (x = 205.584 to
  205.596 um) to M5. The M6 end of the via to M7 lies at x = 205.557 um,
  63 nm from the bank's edge.
- ``dmp_data[83]`` climbs on M7 at x = 205.520 um and drops at y = 265.488
  um through M6 from 205.520 to 205.596 um. Its M6 end lies at 205.493 um,
  1 nm inside the bank.

The kit's M7 tracks stand at x = 0.016 + k x 0.064 um, so two of them pass
26 and 90 nm outside a bank's east edge. A via from M6 to M7 on either puts
its M6 end within 72 nm of the bank's abstract, which blocks M6 with one
rectangle over its whole outline; M6 asks 72 nm from a shape that wide. Its
pins are on M4 at that edge, so dump nets that come up the channel on M7
and leave it right at the edge land there. The same holds for any partition
edge running north to south; the banks' west edges have tracks 16 and 80 nm
outside.

Strips on M7 at the partitions' edges
-------------------------------------

The top's floorplan then kept M7 off a strip 0.1 um wide outside each
partition's east and west edges (ten routing obstructions, commit
``76686bb``). The top's M7 straps (pitch 10.8 um) cross none of them; this
was read from the power-grid database.

A trial on ``5_route_unclean.odb`` with the strips added and the wires of
the 21 nets that had M7 within 0.3 um of such an edge taken off read 122
violations after its first pass, with guides that did not know the strips.
It was stopped in its second pass, to give its memory to the flow run with
the strips, whose global route sees them.

That run (8 threads) read setup -1.2 ps and hold +2.0 ps at global route and
+1.0 ps and +10.3 ps after the global-route repair. Its detailed router went
from 3,696 violations to 5 by pass 20 and ended pass 60 at 2, both on the
front's east edge::

    violation type: Short
        srcs: inst:u_front net:net2814
        bbox = (40.3680, 303.2050) - (40.3920, 303.2890) on Layer M5
    violation type: Short
        srcs: inst:u_front net:net2795
        bbox = (40.3200, 307.4450) - (40.3440, 307.5330) on Layer M5

(as after pass 20; the front spans x = 4.080 to 40.530 um). The two nets
drive the front's ``cfg_wdata[0]`` and ``cfg_wdata[10]`` from the register
port's buffers in the north-east. Read from ``5_route_unclean.odb``, each
comes down on M7 at x = 40.336 or 40.400 um, 194 and 130 nm inside the
front's east edge, and turns to its pin on M6 pieces that start there, on
the front's M6 blockage. With the M7 tracks just outside the edge taken
out, the router had moved the same kind of via inside the edge. Its retry
of the two nets read 9 violations after its first pass and 7 from pass 2 to
pass 10; it was stopped in pass 11.

The strips then reached from 0.25 um inside to 0.1 um outside each
partition's east and west edges, which takes four M7 tracks inside and one
outside each edge (commit ``4d07ba5``); the straps still cross none of them.
That run read setup -1.9 ps and hold +2.0 ps at global route, +2.2 ps and
+10.3 ps after its repair, and its detailed router went from 3,681
violations to 3 by pass 5 and ended pass 60 at 1::

    violation type: Short
        srcs: inst:u_front net:net2814
        bbox = (40.1170, 303.3600) - (40.5300, 303.3920) on Layer M6

``cfg_wdata[0]`` now came down on M7 at x = 40.144 um, 386 nm inside the
front's edge, just past the strip, and ran on M6 from there to x = 40.668
um, over the front's blockage, to a via down to its M4 pin. The retry of
that net read 4 violations after its first pass and between 2 and 4 up to
its last pass, and ended at the same short; it was stopped in its second
retry. In these runs the router moved the via that lands the net to the
nearest M7 track that the strips left free, inside the partition, where M6
is blocked. Over a partition M7 serves the top only for wires that pass
over it, so the strips now reach 1.0 um inside (commit ``cda6420``).

The top routed clean
--------------------

With the strips 1.0 um inside and 0.1 um outside each partition's east and
west edges, the top read setup +6.5 ps and hold +2.1 ps at global route,
and +1.4 ps and +10.3 ps after its repair. Its detailed router went from
3,770 violations to 0 in five passes (3,770, 380, 239, 6, 0); the whole
routing stage took 22 minutes at 8 threads and 11.9 GB. This run was made in
a separate work tree of commit ``4d07ba5`` with the strip depth changed to
1.0 um, which commit ``cda6420`` then took over with a new comment,
against the partitions of the dev build: the bank whose sign-off reads
setup +13.3 ps and hold +6.4 ps, and the front of r11.

The top's repair stage read the routed layout, extracted, at setup -45.6 ps
(one endpoint) and hold -13.7 ps with no slew miss; its one round changed 83
cells, routed 165 nets again (14 minutes for the stage) and read +11.9 ps
and +4.0 ps, with no slew miss, and was kept. The finishing stage wrote the
GDS with both partitions merged, and the views were written one corner a
session. The top has 8,363 cells besides its taps (2,364 buffers, 1,577
flops, 1,563 of them scan flops) on 76,110 um2 of core, and the design
101,299 placed cells with the front of r11 and four banks. The layout
picture is ``r12/saa_routed.png``.

Sign-off of the routed top
--------------------------

The first ``signoff run signoff/saa.toml`` on the routed top (both modes,
SS, TT and FF, 27 minutes) was made from the separate work tree, where the
command found no locked limits to compare (``lock``: N/A). It reported
``nothing fails under the pending row saa:...: remove the row`` for the
drop, slack, clocks and electrical rows, failed ``levels`` on the bank
(``no run of its own has judged this GDS``: the bank's finishing stage of
the dev build had written its GDS again after the bank's last sign-off
run), and read the static drop at 1.45% on 36.3 mW, without the locked
power of the macros. The record of commit ``ac1a3ff`` took that drop as
met and removed the drop row; that was wrong, and is corrected here.

The bank's sign-off was then run again on its GDS: SIGNOFF PASS, setup
+13.3 ps at SS and hold +6.4 ps at FF (7 minutes). The top's run from the
project's own folder, with ``--record`` (26 minutes), compares the lock and
gives::

    FAIL  ir           0 of 2 items passed, 748 s
    SIGNOFF FAIL saa (not signed off): 28 passed; failed: ir; not
        applicable: frozen, antenna, rebuilt, faults, record

    drop/VDD | 5.3754 % (at most 2.5), 37.6 mV at u_bank3 (128.139, 37.14)
    drop/VSS | 4.8063 % (at most 2.5), 33.6 mV at u_bank0 (128.139, 282.996)

with 369.1 mW counted for the design, 364.6 mW of it in macros. The drop
row of ``signoff/pending`` is back, with these figures and the cause given
in r11. Every other check passes:

- setup +11.9 ps at SS in mode ``func``, from ``u_core_reset_sync.stage2``
  to ``u_front/core_rst_n``; output setup +37.6 ps (``scan_out[5]``); hold
  +0.8 ps at FF in both modes, +23.5 ps at SS (``egr_credit`` into
  ``u_egress.credit_returned``); 10,619 timed endpoints;
- port skew of ``core_clk`` 45.5 ps at SS (``u_egress.dump_address[6]``,
  at most 50 ps), 39.0 ps at TT and 33.1 ps at FF; clock slew 43.6 ps;
- electrical: no pin over the slew or capacitance limits (worst slew 259 ps
  on ``_9512_/B`` at SS);
- DRC: 258 rules, 0 violations; LVS passes; the router's 0 violations;
- levels: both partitions' own runs judged their GDS and pass.

``runs/signoff.csv`` now holds the top's row from that run. A second run
with ``--record`` and the drop row back (20 minutes) gives the same figures
and::

    OPEN  ir           0 of 2 items passed, 593 s
    SIGNOFF OPEN saa (not signed off): 28 passed; open: ir; not applicable:
        frozen, antenna, rebuilt, faults, record

The top's worst setup path in its own sign-off, from its core reset
synchronizer to the front's ``core_rst_n``, is the start of the worst path
of flat timing below, which misses by 40.4 ps inside the front: the top's
sign-off, which times the front by its timing view, reads the path 52 ps
better than flat timing does. The cause is not traced, and it is not
mended.

Own scripts on the routed design
--------------------------------

``make -k checks`` on the routed top with the dev build's partitions (10
minutes):

- Scan flush: passes on 8 of 8 chains of the front, 4 of 4 of the bank and
  27 of 27 of the whole design, from the final netlists.
- SLVT share: top 4.4% (368 of 8,363 cells), bank 4.1%, front 5.8%, against
  35%.
- Four-state check: passes (1,018 core and 101 register clock edges, 16
  records, no unknown control output).
- Flat timing of the whole design fails:

  ====== ======  ==========  ===========  =========  ==========
  Mode   Corner  Setup WNS   Setup TNS    Hold WNS   Hold TNS
  ====== ======  ==========  ===========  =========  ==========
  func   SS      -40.4 ps    -1,474.4 ps  -19.0 ps   -32.8 ps
  func   FF      +166.1 ps   0            -25.3 ps   -231.3 ps
  shift  SS      +26.2 ps    0            -19.0 ps   -32.8 ps
  shift  FF      +403.8 ps   0            -25.3 ps   -233.6 ps
  ====== ======  ==========  ===========  =========  ==========

  Every driver is annotated. The setup misses run from the top's core reset
  synchronizer (``u_core_reset_sync.stage2``, clocked at 516.5 ps) through
  eleven buffers across the die into the front's table registers
  (``u_front/u_tables.map[*]``, clocked at 402.5 ps): 878 ps of data path
  where 838 ps were left. The worst hold misses are inputs timed against
  the reference register ``egr_data[76]``: ``egr_credit`` into
  ``u_egress.credit_returned`` and ``scan_in[24]`` into
  ``cfg_wdata[30]``, whose capturing clocks arrive 78 ps after the
  reference at FF.

Release run
-----------

``make signoff`` ran on a clean clone of commit ``170a0bb`` with an empty
home folder, 8 threads for the front's and the top's routing and 4
elsewhere, beside the top runs above; it took 178 minutes and exited with 2.
Before the top's stages began, the clone was moved on to commit ``76686bb``,
whose only change to the flow is the first M7 strips in the top's
floorplan. Its top was stopped in its global route, by hand, once the
narrow strips had failed in the run above; the top therefore has no
figures from it.

==========  ==================  =====================================================
Level       Verdict             Figures and open checks
==========  ==================  =====================================================
saa_bank    SIGNOFF PASS        setup +13.9 ps, hold +5.6 ps; scan flush 4 of 4
                                chains; SLVT 4.1%
saa_front   SIGNOFF FAIL        slack: hold -7.9 ps at FF (setup +22.6 ps at SS);
                                electrical: 3 pins over the 320 ps slew limit at SS
                                (worst ``_50188_/B1`` 321.8 ps); scan flush 8 of 8
                                chains; SLVT 5.8%
saa         none                stopped in its routing stage; ``signoff run`` found no
                                final database; the scan flush passed on 27 of 27
                                chains of its placed netlist with the partitions'
                                final netlists
==========  ==================  =====================================================

The front's failure comes from the repair stage. On its extracted layout
the front read setup +3.2 ps, hold -7.9 ps and three slew misses; its repair
round read setup +3.2 ps, hold +5.0 ps and no slew miss. The stage kept the
round with the better setup first, and round 1's setup was a fraction lower,
so it kept round 0. The stage now ranks rounds by the worse miss of setup
and hold, then by slew misses (commit ``acfa986``); on the dev build's
front that ranking keeps the same round as before. The front's routed
layout of this run also differs from the dev build's (setup +3.2 ps against
-4.3 ps on the extracted layout). The two builds' floorplan, grid and
placement databases are identical, byte for byte; their clock-tree databases
are not, and the two logs of that stage differ in one line, the detailed
placer's wire length after the tree (270,776.3 um against 270,776.2 um).
So the clock-tree stage does not repeat exactly at a fixed thread count,
which the flow has assumed; the cause is not found.

The make target of the checks stopped at the top's SLVT share, which found
no final database, so flat timing and the four-state check did not run in
this release run; ``make signoff`` now runs the checks with ``make -k``
(commit ``e74eec0``), which the recipe read at the start of this run did
not have. The repair stage also ran the front's repair again when the top's
build began, since the copy of the kept round 0 had its source's date; that
is mended in the same commit as the ranking.

The four-state check in the own scripts
---------------------------------------

``scripts/xcheck.sh``, the short four-state Icarus simulation of the top in
which no control output may be unknown after reset, had no make target and
no record. ``make checks`` now runs it as ``make xcheck``, and ``make
signoff`` runs the checks with ``make -k``, so that a failing check no
longer keeps the ones after it from running. On the RTL of this commit it
passes (43 s)::

    XCHECK 8 toggle credits after init
    XCHECK 1018 core_clk and 101 reg_clk edges checked, 16 records seen, 0 unknown
    XCHECK PASS

On a copy of the RTL whose egress resets ``egr_valid`` to ``1'bx`` it
fails::

    XCHECK unknown egr_valid at 29.5 ns
    XCHECK 1018 core_clk and 101 reg_clk edges checked, 16 records seen, 3 unknown
    XCHECK FAIL
