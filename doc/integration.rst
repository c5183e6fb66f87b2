Integration notes
=================

The SAA counts the net toggles of one processor quadrant into per-bin
counters held in SRAM, and sends per-domain window records and counter dumps
to the trace unit. It is delivered as one hard macro, ``saa``, in ASAP7,
with one ``saa_front`` and four ``saa_bank`` partitions hardened inside it,
and in two revisions that share their ports and outline. Release 1.1 is
signed off at 1.0 GHz; the main branch builds the 1.1 GHz grade (909 ps at
SS), which covers the 1.0 GHz grade (Status).

The chip has four SAAs, one for each processor quadrant. Each is placed with
its west edge facing the processor array and its east edge facing the trace
unit. What you see at the ports and registers is given in the Interface
document, and the design behind them in the Specification.

Hand-off files
--------------

``make views`` writes the views of every level in both revisions and copies
them into ``build/handoff/revision_a`` and ``build/handoff/revision_b``. Each
revision folder holds one folder for each level (``saa``, ``saa_front`` and
``saa_bank``) and a ``MANIFEST.sha256`` with the checksum of every file. You
need only the ``saa`` folder to place and time the SAA as one macro. The
partitions' folders serve flat timing and checks inside the SAA.

=================================  ==============================================
File                               Contents
=================================  ==============================================
``LEVEL.gds``                      layout
``LEVEL.lef``                      abstract
``LEVEL_slow.lib``,                timing models at SS, TT and FF
``LEVEL_typical.lib``,
``LEVEL_fast.lib``
``LEVEL.v``                        netlist, without physical-only cells
``LEVEL.spef``                     parasitics of the routed layout
``LEVEL_func.sdc``,                constraints of the functional and scan shift
``LEVEL_shift.sdc``                modes
=================================  ==============================================

=============  ==================  =========================================
Level          Revision A          Revision B
=============  ==================  =========================================
``saa``        routed base         ECO on the routed base
``saa_bank``   routed base         ECO on the routed base
``saa_front``  routed base         the files of revision A
=============  ==================  =========================================

The front is the same in both revisions, so its files are identical in the
two folders. In release 1.1 (run r17) its GDS has the SHA-256 checksum
``d149d8dbd1b5c02c5aec5d935fe92997b19ec884b63dba56c25ab2efc1482de9`` in both
manifests. Those manifests equal the dev build's of run r16 byte for byte,
which its record keeps as ``runs/r16/revision_a.sha256`` and
``revision_b.sha256``: every GDS and SPEF is written with fixed dates and
the timing views with their pins and arcs in a fixed order, so a rebuild at
the same thread counts gives the same checksums. In release 1.0 (run r14)
the front's GDS had the checksum
``d85e2ee129c73874cbf4ef2580b0f5788280d179472ec380064b3bcdd6938be2``, with
its date in the header (``runs/r14/revision_a.sha256``).

The constraints call ``at_mean_arrival``, a procedure from the SDC library
of the ``signoff`` command, which you must source before them. Before a
clock tree exists it gives the bare clock, and afterwards it adds a
reference pin whose arrival is the mean register arrival, so that every port
delay counts from that arrival. The constraints assume a BUFx4 driver and a
10 fF load at every pin.

Outline and pins
----------------

The die is 232.20 x 328.86 um. Pins are grouped by interface on the edge
that faces their partner, and revision B keeps every pin where revision A
has it.

=========  ======  ============================================================
Edge       Layer   Pins
=========  ======  ============================================================
west       M4      ``tgl_valid``, ``tgl_flit``, ``tgl_credit``, ``pst_valid``,
                   ``pst_data``
east       M4      ``egr_valid``, ``egr_data``, ``egr_credit``
north      M5      ``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``,
                   ``reg_*``, ``scan_en``, ``scan_mode``, ``scan_in``,
                   ``scan_out``
=========  ======  ============================================================

Every input pin drives one buffer in the top level, and every output pin is
driven by one. The abstract blocks every layer from M1 to M9 over the whole
die and leaves only the pins open, so no chip wire can cross the SAA.

Clocks and budgets
------------------

``core_clk`` runs at up to 1.1 GHz (909 ps at SS) and ``reg_clk`` at
100 MHz, and they are asynchronous. The budgets count from the mean clock
arrival at the SAA's port registers, and the chip must deliver its side
within them. They are the same figures in ns at 1.1 GHz and 1.0 GHz, so the
SAA's inside share is 91 ps smaller at the faster grade, and a build that
meets 909 ps meets 1,000 ps (Specification, section Speed grades). Both
revisions have the same budgets.

===========  =========  ==============  ===============
Interface    Clock      Input budget    Output budget
===========  =========  ==============  ===============
``tgl_*``    core_clk   450 ps          400 ps
``pst_*``    core_clk   400 ps
``egr_*``    core_clk   500 ps          550 ps
``reg_*``    reg_clk    4.0 ns          4.0 ns
``scan_*``   both       40% of period   40% of period
===========  =========  ==============  ===============

The registers of the top and of the partitions meet at one mean arrival from
the ``core_clk`` pin. In release 1.1 (r17) the top's port registers lie
within 32.5 ps of the mean at SS, against the specification's 50 ps
(33.3 ps in release 1.0, r14 and r15).

=====================  ========================
Registers              Mean arrival at SS (ps)
=====================  ========================
top                    421.4
``saa_front``          414.5
``saa_bank`` 0 to 3    403.4 to 431.2
=====================  ========================

The figures are the mean register arrivals of flat timing in run r13, on the
dev build whose databases r14 and r15 reproduce. In release 1.1 (r17) the
level means lie within 28.1 ps of each other at SS and within 21.9 ps at FF
(27.8 and 19.8 ps in r14 and r15).

In scan shift both clocks run at 100 MHz from the tester, in phase, with
``scan_mode`` at 1. A capture cycle pulses only one of the two clocks, and
the resets change only while both clocks are stopped, as the Interface
document asks in its Test section.

Revision B
----------

Revision B makes two changes that were asked for after the netlist freeze,
and a third that lets host software tell the revisions apart. Nothing
changes at the ports. The ports, their budgets and the pin placement are
those of revision A.

=============================  ============================  ==============================
Item                           Revision A                    Revision B
=============================  ============================  ==============================
``ID``                         0x5AA0_0040                   0x5AA0_0140
dump                           sends each word               sends each word and clears it
dump records                   may take any credit that a    sent only while more than four
                               window record does not keep   egress credits remain
dump records held by the       credit due 8 edges after the  may be held as long as the
trace unit                     record, as for window         trace unit needs
                               records
record 21 of a window          sampled at edge 73            sampled at edge 73 to 75
=============================  ============================  ==============================

No change adds a register. The bank's change is the decode of its write
select, and the top's changes are the credit condition of the dump records
and a few gates of the register port's read multiplexer. The macros, pins,
partition ports and clock tree of revision A are kept. The Interface
document gives the outcomes of a read-and-clear dump in its section
Read-and-clear dump.

Revision B is built for the trace unit's revised buffer, which its owner has
not approved yet. The trace unit keeps the 16 credits and the protocol of
revision A, and dump records now fill at most 12 entries of its buffer, so
four stay free for window records. The trace unit must do the following:

- Return the credit of every window record that it samples at edge *e* so
  that ``egr_credit`` is sampled high at edge *e* + 8 at the latest. The SAA
  counts the credit at the next edge. The rule has no edge to spare, so a
  trace unit that holds 12 dump records and is one edge late on every window
  credit delays record 4 by one cycle, record 8 by two, and so on.
- Empty its buffer of this link's records, dump records included, at every
  core reset, because the SAA starts again with 16 credits. In revision A
  such records left within 8 cycles. In revision B up to 12 can be held, and
  the buffer overflows after the reset if they stay.
- Return no credit after a core reset that it was not given after that
  reset, as in revision A.

A dump record that the trace unit holds delays only the dump. A dump word
that waits behind held records holds no toggle credit back, so the
processor array keeps sending one flit a cycle.

How the views are made
----------------------

Each level's views come from its routed and extracted database. The abstract
is written by OpenROAD's ``write_abstract_lef`` with
``-bloat_occupied_layers``, which blocks every used layer over the whole
block (M1 to M6 in the partitions). The SPEF comes from OpenROAD's
extraction with the kit's rules. The GDS merges the cell layouts and, at the
top, the partitions' own GDS. The kit's SRAM macros have only an abstract,
so their cells are empty in the GDS.

Each Liberty model is written by OpenSTA's ``write_timing_model`` in a session
of its own with one corner loaded, because with several corners loaded every
model gets the slow clock-to-output arcs. The session reads the functional
constraints without ``set_driving_cell``, because the model would count the
driver into every arc. The model is then rewritten in three ways:

- Every input check becomes a table over the input slew at 5, 60 and 160 ps,
  taken again with the 5% derates of the constraints (10% on the SRAMs),
  which ``write_timing_model`` sets aside.
- A partition's clock port is given the slew that the top's BUFx16f beside
  that pin gives it, because the partition's insertion and every arc follow
  that slew (see the table under What you must check).
- Every clock-to-output arc gets an early copy, moved earlier by the
  difference between the earliest and the latest arrival at its output, and
  marked ``sdf_cond : "early"``.

OpenSTA keeps both arcs, because they differ in ``sdf_cond``, and takes the
later for setup and the earlier for hold. It is the only timer that the views
were tried with. A tool that drops the copy keeps the later arc, which is
safe for setup but optimistic for hold.

The method was checked in run r13, which timed the routed top of run r12
once through the partitions' models and once flat. On the worst path of every
crossing the two agree within 3.3 ps. Models written without these changes
had read the core reset into the front 52 ps better than flat timing. The
release runs r14 and r15 write the models in the same way. The slacks below
belong to that older top, which was built before the early reset stage (What
you must check), so they are not the release's. Flat timing of the release
passes every crossing (r14, r15, and release 1.1 in r17).

=============================  ===========  ===========  ==========  ==========
Crossing, functional mode      Setup at SS  Setup at SS  Hold at FF  Hold at FF
                               by views     flat         by views    flat
=============================  ===========  ===========  ==========  ==========
``core_rst_n``, top to front   -39.9        -40.4        276.0       274.9
``core_rst_n``, top to bank    176.0        172.7        133.7       136.2
``cfg_*``, top to front        99.6         99.4         60.8        58.9
``cfg_*``, front to top        489.4        488.1        45.7        45.4
``upd_*``, front to top        511.6        511.3        48.5        48.1
``upd_*``, front to bank       561.4        559.1        48.0        49.1
``dmp_free``, bank to front    542.3        544.5        82.6        80.3
``dmp_*``, bank to top         562.0        564.3        -2.6        -3.7
``dmp_pop``, top to bank       582.6        579.6        40.5        41.7
``win_*``, front to top        608.0        607.8        27.3        27.0
``win_done``, top to front     577.4        577.4        68.5        66.5
=============================  ===========  ===========  ==========  ==========

Slacks are in ps, on the routed top of run r12.

Power
-----

The SAA is fed from bumps on M9. VDD and VSS bumps alternate in a
checkerboard at a pitch of 40 um, 6 columns by 8 rows, and each bump is a
16 x 16 um pad whose area on the M9 straps is a source of the grid. The
first column is at x = 16.53 um and the first row at y = 24.43 um, counted
from the die's south-west corner, and VDD takes the places where the column
and row numbers (from 0) add up to an even number.

The abstract shows VDD and VSS only where the rails and straps of M1, M2, M6
and M8 meet the west and east edges. The bumps are not in it, so take their
places from the paragraph above.

Each partition takes its supply only through small M6 pins, one wherever
an M7 strap of the top crosses one of its M6 stripes: 222 per net in the
front, at the top's M7 pitch of 10.8 um, and 476 per net in each bank,
where the top lays its M7 straps every 5.4 um. The top joins each pin with
a via array from M7 and nothing else. If you place a partition elsewhere,
or change the top's M7 pitch or phase, the pins must be laid again
(``flow/common/top_grid.tcl``), and the top's grid stage stops when a pin
has no via.

The static drop of the whole SAA is held to 3% of the supply per rail,
shared as 2.5% for the top grid and 0.5% for each partition's own grid. The
specification's estimates behind it are 2.5 mW for each 128x64 macro and
1.5 mW for each 64x64 macro, 103 mW for the 42 macros together. The
``signoff`` command judges the drop at the SRAM Liberty's own power, about
5.5 mW for each macro in the workload (266 mW for the design), and the own
checks at the specification's (137 mW). Each partition's figure is its own
grid's, fed at its pins alone. All figures are from run r16, and the
release run r17 reads the same at every level.

==========================  =======  ========================  ========================
Grid                        Limit    ``signoff`` command       own check
                                     (Liberty SRAM power)      (specification's power)
==========================  =======  ========================  ========================
``saa_bank``                0.5%     0.33% VDD, 0.36% VSS      0.21% VDD, 0.36% VSS
``saa_front``               0.5%     0.24% VDD, 0.19% VSS      0.24% VDD, 0.19% VSS
top, from the bumps         2.5%     1.08% VDD, 1.14% VSS      0.31% VDD, 0.38% VSS
whole SAA in one network    3%                                 0.44% VDD, 0.50% VSS
(``make ir-drop-flat``)
==========================  =======  ========================  ========================

At the Liberty power the network of the whole SAA reads 1.09% on VDD and
1.22% on VSS, less than the top's figure and a partition's together (1.41%
and 1.50%), because each cell then draws its current where it stands. The
worst node at that power is a window SRAM's own supply pin on the east
edge. The SRAMs' power is an estimate in every figure, since their Liberty
is a typical view of a model without a layout.

What you must check
-------------------

The views leave out the following, and you must time or check them on the
chip.

**Clock-pin slew of the partition models.** Each partition model holds its
insertion as one figure, taken at the clock-pin slew below, which was read on
the routed top of run r15 (``flow/common/clock_pin_slews.tcl``).
``make clock-pin-slew`` reads the slews again on the routed top, and on that
of run r16 they lie within 0.3 ps of these figures. If the top's tree
changes, or you time a partition under another driver, the models must be
written again with the new slews.

=============  ===========  ===========  ===========
Partition      SS (ps)      TT (ps)      FF (ps)
=============  ===========  ===========  ===========
``saa_front``  12.7         9.1          7.7
``saa_bank``   17.4         12.9         10.7
=============  ===========  ===========  ===========

**Clock slew at the SAA's own pins.** The models of ``saa`` take
``core_clk`` and ``reg_clk`` with no slew. The ``core_clk`` pin drives a
BUFx24, and the slew that your tree delivers there adds delay that the
model's insertion does not carry. Add it when you balance the chip's tree.

**Input slews above 160 ps.** The input checks are tables up to 160 ps, and
beyond that they are extrapolated. At 240 ps they overstate the margin by
about 6 ps (run r13).

**Scan shift.** The models are written from the functional constraints
alone, which hold ``scan_en`` and ``scan_mode`` at 0, so those two pins carry
no check at all. Shift mode is timed at the top with the same views, and the
shift paths inside each level are covered by that level's own sign-off in
shift mode and by flat timing. If you time scan shift on the chip, give
``scan_en`` and ``scan_mode`` the scan budget of Clocks and budgets.

**Asynchronous resets and the two clocks.** ``core_rst_n`` and ``reg_rst_n``
are bounded to 909 ps on their way to the synchronizers, and so is every
path between ``core_clk`` and ``reg_clk`` registers, with no hold or removal
check across. Hold each reset low for at least two cycles of its own clock
with both clocks running, and in test change it only while both clocks are
stopped (Interface, Resets and Test).

**The core reset synchronizer.** Its last stage is clocked 60 ps ahead of the
top's mean register arrival at SS on purpose, so that the reset reaches the
front's tables in time (Specification, Clock tree). A skew check over the
top's registers will show it, and a rebalanced tree must keep it. On the
release layout flat timing reads the reset into the front's tables at
+134.6 ps of setup at SS and into the banks at +209.9 ps (run r13, on the dev
build whose databases r14 and r15 reproduce).

**SRAM timing.** The kit gives the SRAMs a typical view only, which stands at
every corner with a 10% derate. Every figure on a path through a counter or
window macro is therefore an estimate.

**Flat timing.** ``make flat-timing`` (``make flat-timing-eco`` for revision
B) times the whole SAA with every partition's own netlist and parasitics in
place. It passes in both modes and both revisions, with every driver
annotated (r14, r15, r17). The worst slacks over both modes in release
1.1 (r17) are:

==========  ===========  ==========
Revision    Setup at SS  Hold at FF
==========  ===========  ==========
A           +6.3 ps      +6.1 ps
B           +6.3 ps      +6.1 ps
==========  ===========  ==========

Release 1.0 read +6.2 and +6.3 ps of hold (r14, r15).

``signoff/pending`` lists every known miss with its cause, and it holds no
timing item.

Scan
----

The SAA has 27 scan chains. Chains 0 to 7 are in the front, 8 to 23 in the
banks (four each, bank 0 first), 24 and 25 on ``core_clk`` in the top and 26
on ``reg_clk`` in the top. Every scan flop has only an inverted output.
Revision B adds no flop, so its chains are those of revision A.

The flow writes the length and inversion of each chain into
``scan_chains.txt`` in each level's build folder. That file is not among the
hand-off files.

Status
------

The main branch builds the 1.1 GHz grade (909 ps at SS). Its release,
2.0, has not been made: run record r18 gives how far the dev build has
reached, and the README what is open. Until then release 1.1 is the
signed-off release, at 1.0 GHz, and its hand-off files are the ones to
integrate.

Release 1.1 is commit ``6dc5e9d`` and run r17: ``make release`` on a clean
clone with an empty build folder, which built both revisions, ran the
``signoff`` command on every level under the release bars
(``signoff run --release``, where an open item fails), wrote both hand-off
folders and ran the own checks. It finished as one run, and every database
and hand-off file equals those of the dev build r16. The ``signoff``
command gives these verdicts under the release bars:

=============  ===========================  ===============================
Level          Revision A                   Revision B
=============  ===========================  ===============================
``saa_front``  SIGNOFF PASS (r17)           the files of revision A
``saa_bank``   SIGNOFF PASS (r17)           SIGNOFF PASS (r17)
``saa``        SIGNOFF PASS (r17)           SIGNOFF PASS (r17)
=============  ===========================  ===============================

Since release 1.0 each partition's supply pins lie under the top's M7
straps, and the top lays M7 every 5.4 um over the bank column (Power). The
top's static drop is 1.08% on VDD and 1.14% on VSS, against 2.5%.

Both ECOs ran as scripted stages on the routed bases and were proved
equivalent to the patched RTL. The bank's ECO adds one cell and removes
one, and the top's adds 21 and removes 9, with no cell moved, against the
limit of 300 for each level (r14 to r17).

The release runs could not compare the locked limits, since none lay beside
the clean clone; the same limits files pass that comparison in the working
tree. The floorplan and scan check is not part of the release run; it
passed at every level on the dev build r16.

Release 1.0 is commit ``beaf4c7`` and run r14 (built again as r15). Its
front and bank give SIGNOFF PASS, and its top and ECO top SIGNOFF OPEN on
the static drop alone, which its limits counted at 8.0 mW for each counter
macro, with each partition's current drawn at the centres of its
full-width supply pins (5.38% on VDD and 4.81% on VSS). Its hand-off files
are superseded by release 1.1's.
