r11: the front's queue registers, the front signed off, the top rebuilt
======================================================================

Front: the entry enables
------------------------

The front's sign-off in r10 missed setup by 60.3 ps on 54 enables of the
queue's entry clock gates. The r10 layout shows why (cell places read from
its final database):

- ``u_queue.count[0]`` and the empty flag (``_38151_``) sit at the north end
  of the strip (y = 232 um). The empty flag also selects F0 or the oldest
  entry for all 496 bits of the head register along the strip, and the
  repair's buffer tree for that select ran down to y = 28 um, through an
  inverter there (``_38158_``), and back up. The push logic (``_44161_``,
  y = 234 um) hung on a leaf of that tree: 470 ps of the path before the
  enable left the north end again towards gates at y = 30 to 230 um.
- With the select off that tree, a trial placement showed the next source:
  the head's close bit (``head_close``), a register of the head placed
  beside its loads at the south end (y = 14 um), 190 ps of wire from the
  hold logic at the north end. On the placed and clocked trial it read
  -38.7 ps on the enables, the next source +216 ps.

Two registers were added to ``saa_front_queue`` after the RTL freeze, each
named in the specification (Front pipeline, and Outline at RTL freeze): a
registered copy of the empty flag as the head register's select, and a copy
of the head's close bit on the ungated clock for the queue's own control.
The function checks (lock, design, bench, coverage, mutants) pass on the
changed RTL. The mutants check has one new survivor::

    rtl/front/saa_front_queue.sv:122: bit 0 of a constant inverted in
        'if (!reset_n) begin', in the logic of u_queue.select_f0

That mutant resets the select to 0. The select is read only when the head
register loads, which needs ``f0_accept`` or a waiting entry; in the first
cycle after a reset the F0 register and the count are reset too, so neither
holds, and the next edge writes the select from the count. No test from the
ports can tell the mutant apart; it is listed here and stays.

The two registers add 15 um2 of cells, which would widen the strip by one
site (36.558 um against the frozen 36.45 um). The front's floorplan now
holds the core width of the RTL freeze and logs the start utilization that
it gives (50.1%).

The front was rebuilt from synthesis with the flow of commit ``1da7d92``:

=======================================  ==========  =========
Stage                                    Setup SS    Hold
=======================================  ==========  =========
after the tree (``4_1_cts``)             +19.3 ps    +0.4 ps
global route                             -67.6 ps    +2.2 ps
global route, after repair               -1.7 ps     +8.1 ps
extracted, before the repair stage       -4.3 ps     -7.9 ps
extracted, repair round 1 (kept)         +20.2 ps    +3.5 ps
=======================================  ==========  =========

The detailed router ended with 0 violations (the routing stage took 46
minutes at 8 threads and 17.8 GB); the repair stage changed 68 cells and
routed 136 nets again (13 minutes), and no slew miss was left. Timed again
in a session of its own on the stage's global-route database, at SS alone,
the enables read +31.7 ps; the worst paths there are the F0 payload into the
queue entries and ``head_domain``, within 10 ps of each other.

``signoff run signoff/saa_front.toml --record`` gives SIGNOFF PASS, with
setup +36.0 ps at SS and hold +3.5 ps at FF over 41,396 timed endpoints. The
check list is in ``r11/saa_front_signoff.txt`` and the routed layout in
``r11/saa_front_routed.png``. On the same layout the scan flush passes
through all 8 chains, the SLVT share is 5.8%, and flat timing of the front
alone reads setup +10.4 ps at SS and hold +3.5 ps at FF in mode ``func``
with the flow's constraints, and fails on 43 unannotated drivers, the
front's unread inputs, as in r09.

While the front was routing, a second ``make`` for the top started the
front's routing stage again in the same folder; it was stopped after 45
seconds, before it wrote a database, but it had emptied the first run's log,
so the start of ``build/saa_front/logs/5_route.log`` of this run is lost.
The figures above were read from that log before.

Top: the dump channel at the banks' east edges
----------------------------------------------

Both top runs of this session that reached the end of detailed routing
without other changes stopped at one or two violations of one kind: an M6
wire end of a ``dmp_*`` net in the 10.26 um dump channel, 63 nm from a
bank's east edge, where the bank's abstract blocks M6 with one rectangle
over its whole outline, and the kit asks 72 nm from so wide a shape::

    violation type: Metal Spacing
        srcs: inst:u_bank0 net:dmp_data\[79\]
        bbox = (205.4940, 261.7600) - (205.5570, 261.7920) on Layer M6

========================================  ==================  ===========================
Top run                                   Global route,       Detailed router
                                          repaired
========================================  ==================  ===========================
r10 views, no ring, 4 threads             +8.9 ps, +10.0 ps   1 violation after 50 passes
r10 views, M5 and M6 ring, 4 threads      +1.5 ps, +10.2 ps   stopped before it
r11 views, M5 and M6 ring, 4 threads      +5.1 ps, +10.1 ps   48 after 6 passes
r11 views, M6 ring, 4 threads             +24.0 ps, +10.5 ps  72 after 6 passes
r11 views, no ring, 8 threads             +23.1 ps, +11.2 ps  2 after 37 passes
r11 views, M5 and M6 abstract trimmed     +0.2 ps, +10.7 ps   8 after 10 passes
r11 views, M6 abstract trimmed            +16.5 ps, +10.9 ps  36 after 8 passes
========================================  ==================  ===========================

Setup is at SS and hold at FF, after the global-route repair. The rings were
routing blockages around each partition in the top's floorplan. With them
the router stacked vias on the banks' M4 pins inside their blockage, and
they were taken out again. The bank's own M6 ends 0.54 um inside its east
and west edges (its straps run from x = 0.540 to 154.170 um, its signal
wires to 153.436 um), so the blockage of the whole outline claims metal that
is not there. Trimming the abstract's blockage of M5 and M6 to the extent of
the bank's own shapes (M5 to x = 1.560 to 153.432 um, M6 to 0.540 to 154.170
um) opened the banks' M4 pins to vias from above and an M5 corridor along
their edges, and the router left eight shorts there, against the blockage
and the bank's VDD pin on M6. Trimming M6 alone left 36 after eight passes,
shorts of M6 wires with the trimmed blockage's edge and the VDD pin, 0.54 um
inside the banks' east edges. Both trims were taken out again, and the
flow's views are as in r10. The top of r11 therefore has no routed layout,
no GDS and no sign-off run; its figures stay those of r09 and of the release
run of r10. The runs point at the detailed router's handling of wide
blockages at the edge of a congested channel; a fix is not found yet, and
the next tries are a router-side retry that takes the wires off the nets
with violations and routes them again, as the repair stage does for a pin
without access, and spreading the banks' ``dmp_*`` pins along their east
edges.

Other runs and findings
-----------------------

A release run (``make signoff`` on a clean clone of commit ``765a489``) was
started at the beginning of this work and stopped during the bank's stages,
once the front's RTL was to change; it gave no figures.

The top's static drop counts 8.0 mW for each counter macro: the bank's
sign-off power table gives each ``fakeregfile_128x64`` 5.51 mW from its
Liberty (5.38 mW of clock-pin energy, 1.345 pJ for each edge of ``rclk`` and
``wclk`` at 1 GHz, and 0.13 mW of leakage), and the command adds the locked
``macro_mw`` of 2.5 mW to that, where the requirements take 2.5 mW in all.
``signoff/pending`` says so in the top's drop row.

The repair stage keeps round 0 by copying ``5_route.odb``, and the copy keeps
that file's date, so ``make`` runs the bank's repair stage again (20 s) at
every call even though its inputs are unchanged. This is not changed yet.

The front's flat timing alone counts its 43 unread inputs as unannotated
drivers and fails on them, as in r09.
