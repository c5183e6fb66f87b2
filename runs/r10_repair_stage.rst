r10: timing repair on the extracted layout, and the top's routing layers
=====================================================================

Front: why global route read +0.7 ps and extraction -140 ps
-----------------------------------------------------------

The r09 front met setup at global route (+0.7 ps) and missed it by
140.1 ps on its extracted layout. The worst path, from ``u_queue.count[0]``
through the entry select to the gate enable of
``u_queue.g_entry[0].u_clock_gate_region6``, was timed on the same netlist
with both sets of parasitics:

==========================  ===========  ===========
Stage of the path           Global route  Extracted
==========================  ===========  ===========
``wire7451`` load           42.1 fF      52.8 fF
``wire6315`` (wire + cell)  103.8 ps     137.2 ps
``_44161_`` (wire + cell)   112.6 ps     162.7 ps
data arrival                1,181.3 ps   1,359.5 ps
slack                       +17.5 ps     -140.1 ps
==========================  ===========  ===========

Over every net of more than 5 fF, the extracted capacitance was a median
1.18 times the global-route estimate (1.14 in total) while the resistance
matched (1.00). The difference is coupling between the tightly packed
wires of the popcount and slot logic, which the kit's per-layer values
leave out. The bank's extraction reads 0.9 times its estimate, so the
correction is the front's own: ``wire_capacitance_scale`` 1.2 in its
settings, applied to the layer values from global routing on
(``flow/common/parasitics.tcl``). With it the front read -89.8 ps at global
route instead of -62.6 ps, and +0.8 ps after repair.

The repair stage
----------------

``flow/common/eco.tcl`` (make target ``eco-LEVEL``, database ``5_eco.odb``)
extracts the routed database in a session of its own, since extraction
drops the router's patches from the database it reads, annotates SS and
FF, and then repairs slew, setup and hold in up to two rounds. New and
resized cells are placed with every other cell locked, the touched nets
lose their wires, and the incremental global route and the detailed router
route them again. Each round is judged on a new extraction.

Three tries on the r09 front led to its present form:

- With the incremental global route running, ``repair_timing`` built buffer
  trees from the routed guides and stopped on a net whose guides reached one
  of its 142 pins (RSZ-0074). Setup is therefore repaired by sizing, Vt and
  pin swaps only, and buffers are kept, since removing them undid the slew
  repair.
- With the global route started after the repair, the 48 nets that the
  repair had made got no guides (ODB-0232, 48 nets unrouted).
- The repair (61 cells, 132 nets, -140.1 ps to +2.2 ps on estimates)
  rebuffered long nets of the strip, and the detailed router left 196
  violations on M3 beside the grid's via stacks for 64 passes, after it had
  stopped once on a pin without access (DRT-1231). The stage now takes the
  wires off that pin's net and routes again, and where the changed nets
  alone leave violations it routes every signal net again from its guides.

Top: routing layers over the partitions
---------------------------------------

In r09 one port register, ``u_egress.dump_address[6]``, arrived 154 ps
after the mean. The global router extends a partition's blockage up to the
top routing layer when the partition blocks the layer below it, so with M7
on top no top wire crossed a partition, and the tree's column spine ran
about 77 um west on M6, 81 um down on M7 and back, about 100 ps a bank row
where the tree stage had estimated 45. Giving the global router M8 with no
capacity leaves M7 open over the partitions. On the same tree at global
route:

========================  ==============  ==============
Figure at SS               M7 on top      M8, no capacity
========================  ==============  ==============
``dump_address[6]`` clock  588.6 ps        458.3 ps
mean register arrival      446.8 ps        445.4 ps
``u_bank0..3/core_clk``    299 to 454 ps   269 to 292 ps
setup                      -208.2 ps       -10.4 ps
hold                       -80.9 ps        +7.5 ps
========================  ==============  ==============

The detailed router is held to M7 by setting the routing layers again
before it runs (it rejects ``-top_routing_layer``, DRT-0510).

Front, rebuilt with the scaled capacitance and repaired
-------------------------------------------------------

The front was rebuilt from its floorplan (placement and tree came out
byte-identical) and routed at 8 threads. The first routing was killed by
the machine's memory limit in its last passes, while a trial top, a bank
and the release run were routing beside it; the detailed routing was then
run again from the stage's own global-route database with the stage's
commands (69 minutes, 16 GB, 0 violations). On the extracted layout:

==============================  ==========  =========  ========  ======
Layout                          Setup SS    TNS        Hold FF   Slews
==============================  ==========  =========  ========  ======
r09, kit's capacitance          -140.1 ps   -8,050 ps  -2.7 ps   164
r10 routed, scaled by 1.2       -61.9 ps    -1,122 ps  -2.0 ps   59
r10 after repair round 1        -60.3 ps    -1,539 ps  -1.8 ps   22
r10 after repair round 2        -106.4 ps   -4,619 ps  -1.8 ps   22
==============================  ==========  =========  ========  ======

Round 1 changed 41 cells and routed 82 nets again, and read +0.8 ps on
estimates, but the extracted layout gained only 1.6 ps. Round 2 changed 8
cells and 20 nets, read +2.6 ps on estimates and lost 46 ps once routed:
the nets routed again around the routing already in place came out longer
than the ones they replaced. The stage now keeps the round that its
extraction judged best. The front's final stage of r10 reads round 1's
database, copied by hand from the stage's own output in place of a
45-minute rerun of the changed stage. That rerun was not made; the flow
has repeated every other stage exactly at a fixed thread count. The worst path is
still the enable of the queue's clock gates: from ``u_queue.count[0]`` at
the north end of the strip through the entry select (``_44161_``) and down
to the split gates of one entry, spread from y = 55 to 230 um, it crosses
the strip's height twice on about 830 ps of buffered wire, and the last net
drives nine gates with 125 ps of slew. Sizing and Vt swaps on that chain
cannot take back 60 ps; the enable logic has to sit at the middle of the
strip, or each region's gate has to form its own enable from ``push`` and
its entry's write select. That change to the floorplan is not made yet.

``signoff run signoff/saa_front.toml`` on the front's final layout of r10
gives SIGNOFF OPEN: 25 checks pass (DRC, LVS, drop, equiv and gatesim among
them), and three are open::

    setup/func/SS: -0.060293 ns, u_queue.count[0]$_SDFF_PN0_/QN to
        u_queue.g_entry[3].u_clock_gate_region5/ENA; 54 of 16178 endpoints miss
    hold/func/FF: -0.001823 ns, f0_slots[406]$_DFF_P_/QN to
        head_payload[406]$_DFF_P_/D; 1 of 16178 endpoints miss
    slew/func/SS: 16 pins over; worst _46892_/A2 0.3297 ns (at most 0.32)

and the record, which waits for the slack. The check list is in
``r10/saa_front_signoff.txt`` and the routed layout in
``r10/saa_front_routed.png``.

The top against the front of r10
--------------------------------

The top was rebuilt in a scratch folder against the front's and the bank's
r10 views through global routing, with the new constraints, port buffers,
grid and routing layers: setup -27.8 ps and hold +5.5 ps at global route,
+8.9 ps and +10.0 ps after its repair. An earlier trial against the r09
views went on through detailed routing (45 minutes at 4 threads) and read
setup -1.7 ps and hold -14.0 ps on the extracted layout, with no slew
violation against the Liberty limits; its repair round was stopped at 7
routing violations to free the machine. Neither top has been taken to GDS
or through sign-off.

Release run of commit ``227b268``
---------------------------------

``make signoff`` ran on a clean clone of commit ``227b268`` with an empty
home folder and took 180 minutes on this machine (8 threads for the front's
detailed routing, 4 elsewhere). It rebuilt every level from its RTL and gave:

==========  ================  ==================================================
Level       Verdict           Open checks
==========  ================  ==================================================
saa_bank    SIGNOFF PASS      none
saa_front   SIGNOFF OPEN      slack (-140.1 ps setup at SS, -2.7 ps hold at FF),
                              electrical (162 pins over 320 ps), record
saa         SIGNOFF OPEN      structure, crossings, ir (33.7%), slack, clocks,
                              electrical, levels, record
==========  ================  ==================================================

The bank and the front repeated the figures of r08 and r09 exactly. The
top did not: its setup miss moved to ``scan_in[18]`` into ``u_bank2``
(-73.7 ps), the port register ``u_egress.dump_address[6]`` was 108 ps late
instead of 154 ps, and five slew misses appeared on the set pins of the
register port's request synchronizer (552 ps). That top was built against
the release's own partition views, and the cause of the difference was not
read. The own scripts gave: scan flush through all 27 chains of the routed
top and through every chain of both partitions, SLVT shares of 4.5% (top),
4.1% (bank) and 4.2% (front), and flat timing failing in both modes
(func: setup -232.9 ps at SS, hold -43.1 ps at FF; shift: hold -435.5 ps
at SS).

On the front of r10 the scan flush passes through all 8 chains and its SLVT
share is 4.3%. Flat timing was not run on the layouts of r10.
