r17: release run of both revisions (release 1.1)
================================================

``make release`` ran on a clean clone of commit ``6dc5e9d``, from 22:14 on
27 December (UTC), with an empty build folder. ``make release`` is
``make signoff`` with the release bars on every ``signoff`` run
(``signoff run --release``): an open item fails, and, as in every full
run, the ``record`` check compares each level's main figures with
``runs/signoff.csv``. The run built both partitions side by side, the top,
the bank's ECO and the top's ECO, ran the command on all five
configurations, wrote the hand-off folders and ran the project's own
scripts. It ended at 02:45 and exited 0, after 4 h 31 min
(``/usr/bin/time``: 4:30:38 wall, 5.4 cores busy on average).
Release 1.1 is this commit and this run.

No other build, sign-off or bench job shared the machine. Between 22:15 and
22:18, while the partitions were being placed, seven single-thread drop
analyses of the bank (about 30 s each, at most two at once) and two short
database reads ran on the databases of the dev build r16, for the note at
the end. A CI trial started after the run had ended.

Verdicts
--------

The ``signoff`` command under the release bars on each configuration
(setup at SS and hold at FF, worst over both modes)::

    SIGNOFF PASS saa_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS saa_front: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS saa: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS saa_bank_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS saa_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

=============  ========  ========  =========  =======  =======  ==============  =========
Configuration  Setup     Hold      Port skew  Drop     DRC      Mutants         Coverage
                                                                (all, control)  (lines,
                                                                                branches)
=============  ========  ========  =========  =======  =======  ==============  =========
saa_front      +35.3 ps  +7.0 ps   22.7 ps    0.24%    0        29/30, 19/20    100%,
                                                                                98.8%
saa_bank       +2.3 ps   +7.3 ps   19.5 ps    0.36%    0        30/30, 20/20    100%,
                                                                                97.3%
saa            +18.2 ps  +7.4 ps   32.5 ps    1.14%    0        28/30, 20/20    100%,
                                                                                98.7%
saa_bank_eco   +2.3 ps   +7.3 ps   19.5 ps    0.36%    0        30/30, 20/20    100%,
                                                                                97.3%
saa_eco        +18.2 ps  +7.4 ps   32.5 ps    1.14%    0        28/30, 20/20    100%,
                                                                                98.7%
=============  ========  ========  =========  =======  =======  ==============  =========

The top's drop is the command's figure at the SRAM Liberty's own power
(265.87 mW for the top with its partitions, each partition counted from
its own full run in this build); the worst node is on VSS. Every figure
equals r16's, and the ``record`` check passes at every level, so no
``--record`` run was needed and ``runs/signoff.csv`` is unchanged.

The surviving mutants, as the command names them:

- front, 29 of 30: survivor 12, ``rtl/front/saa_front_counter.sv:20``,
  ``u_config.u_malformed.value[20]`` stuck at 0 at the adder's input, so
  the malformed-flit count would go wrong only after 2^20 malformed
  flits, far more than any bench run sends. No test catches it yet; a
  long run of malformed flits, or a test of the counter module alone,
  could. It is listed here and in the README as open. The front's
  survivors were not named in the records of r14 to r16, which gave the
  same counts.
- front, 19 of 20 control mutants: survivor 92, the reset value of
  ``u_queue.select_f0`` inverted, which run record r11 explains (no test
  from the ports can tell it apart).
- top and ECO top, 28 of 30: survivor 6, a clock gate's test enable stuck
  at 0 (the scan flush sees it), and survivor 21,
  ``u_core_reset_reg_sync.stage1`` stuck at 1 (``make sync-check`` sees
  it), which the specification lists.

``lock`` is not applicable in every run: the clone stood where no copy of
the locked limits lies beside it, so the command compared nothing
("there is no ../shared/lock"). The clone's ``signoff/`` folder equals
that of the working tree, where ``signoff lock`` then gave ``LOCK PASS``
(0 of 3 locked files missing or changed). The lock therefore holds for
this commit, but not from within the release run.

The ECO stages added the cells of r14 to r16::

    eco: 1 cells added, 1 removed, 0 resized, 0 moved, 1 added or moved of 300
    eco: 21 cells added, 9 removed, 0 resized, 0 moved, 21 added or moved of 300

Timeline
--------

=============================================  ==============
Phase                                          Time (UTC)
=============================================  ==============
synthesis, both partitions to GDS and views    22:14 to 23:14
partitions' sign-off; top and bank ECO built   23:14 to 00:11
top's sign-off; top ECO built                  00:11 to 00:59
ECO bank's sign-off                            00:59 to 01:21
ECO top's sign-off                             01:21 to 02:16
hand-off folders and own scripts               02:16 to 02:45
=============================================  ==============

The longest check of each sign-off: front 24.5 min (mutants), bank 18.0
(mutants), top 48.5 (drc), ECO bank 22.1, ECO top 55.1 minutes.

Build
-----

Stage times and peak memory, from ``scripts/stage_times.sh`` on the
release build, at the pinned thread counts (4 threads, routing and repair
of the front and the top at 8). Placement is the placement stage alone;
the floorplan and grid stages took at most 1.0 min more a level:

=============  =========  =========  ==============  ==========  ===========
Level          placement  tree and   routing         repair      final and
                          shift                                  views
=============  =========  =========  ==============  ==========  ===========
saa_front      1.6 min    2.3 min    33.0 min,       12.0 min,   9.7 min
                                     16.8 GB         16.6 GB
saa_bank       0.5 min    1.1 min    12.0 min,       0.3 min     1.3 min
                                     7.9 GB
saa            1.8 min    1.5 min    15.7 min,       24.0 min,   3.5 min
                                     11.3 GB         11.3 GB
saa_bank_eco   --         --         7.0 min,        0.3 min     1.3 min
                                     7.7 GB
saa_eco        --         --         12.5 min,       0.3 min     3.4 min
                                     11.4 GB
=============  =========  =========  ==============  ==========  ===========

The largest single process of the run peaked at 16.8 GB (17,594,220 kB
by ``/usr/bin/time`` on ``make release``), the front's routing. The
machine's total use by the jobs that ran side by side was not sampled
through the run; spot reads of ``free`` at 22:43, 23:42, 00:42 and 01:12
gave 17, 11, 8 and 8 GB used of 47. No job was ended by the kernel's
out-of-memory killer.

The repair stage on the extracted layout::

    saa_front  5_eco: routed layout as extracted, setup wns 34.1 ps tns 0.0 ps, hold wns -0.2 ps, 42 slew violations
    saa_front  5_eco: kept round 1, setup wns 33.2 ps, hold wns 7.0 ps
    saa_bank   5_eco: kept round 0, setup wns 2.3 ps, hold wns 7.9 ps
    saa        5_eco: routed layout as extracted, setup wns 10.8 ps tns 0.0 ps, hold wns -3.3 ps, 0 slew violations
    saa        5_eco: kept round 2, setup wns 10.8 ps, hold wns 7.4 ps

Repeatable builds
-----------------

``scripts/compare_builds.sh`` compared this build with the dev build of
r16, whose folder was laid from empty in r15 and then rebuilt stage by
stage over several sessions where the inputs' content changed::

    compare_builds: PASS, 97 files compared, every input list and database equal

Every stage's input list and every database, netlist, SPEF, DEF, GDS and
hand-off view of all five build folders is equal, the GDS and SPEF files
and the timing views included, with no exception left in the script. Two
builds from an empty folder of one commit have still not been compared;
this run against a build made stage by stage is the comparison made.

Own checks
----------

``make -k checks`` ran inside ``make release`` and passed every item:

- scan flush: 8 of 8, 4 of 4 and 27 of 27 chains in revision A, and 4 of 4
  and 27 of 27 in revision B;
- flat timing: setup +6.3 ps at SS and hold +6.1 ps at FF in mode
  ``func``, level means within 28.1 ps at SS and 21.9 ps at FF, in both
  revisions;
- SLVT share: front 5.8%, bank 4.1%, top 4.2% (ECO top 4.2%);
- four-state check and synchronizer edge check: pass;
- own drop check at the specification's power: front 0.24% and 0.19%,
  bank 0.21% and 0.36%, top 0.31% and 0.38% (VDD and VSS), the same on
  the ECO bank and the ECO top;
- whole design in one network (``make ir-drop-flat``) at the
  specification's power (137.40 mW): 0.44% on VDD and 0.50% on VSS, worst
  nodes on clock buffers in ``u_bank0``, against the 3% (376.8 s,
  7.0 GB);
- the partitions' clock-pin slews on the routed top and the ECO top:
  within 0.26 ps of the figures that their views used, against the 1 ps
  that the check allows.

The floorplan and scan check (``make check-floorplan-LEVEL``) is not part
of ``make checks`` and was not run on this build; CI runs it on the front.

Hand-off
--------

The manifests of the two hand-off folders of this run, ``MANIFEST.sha256``
in each, were read. They are equal byte for byte to r16's
(``runs/r16/revision_a.sha256`` and ``revision_b.sha256``), so they are
not committed again. The front's GDS has the SHA-256 checksum
``d149d8db...`` in both revisions.

Noticed
-------

- The own drop check at the Liberty power (``IR_DROP_SRAM=table``) read
  the bank at 0.47% and 0.51% where the command reads 0.33% and 0.36%
  (r16). The command feeds the bank at source boxes that it derives from
  the pins, and in one column of 25 pins per net these are 21 nm wider
  than the database's pin boxes (x from 119.155 um, not 119.176 um, to
  119.720 um); the own check feeds the database's pin boxes. On VDD of
  r16's bank, with the command's own analysis script:

  - as the command runs it: 2.32 mV;
  - fed at the database's pin boxes, as they are, merged into one pin,
    or with the command's step that turns the pins into wires: 3.26 mV
    each time;
  - fed at the command's boxes with no other change: 2.32 mV;
  - the own check with the V0 and V9 resistances set as the command sets
    them: 3.26 mV, no change.

  So the 21 nm decide it: the analysis evidently finds no grid node
  inside that column's pin boxes and feeds the bank at 451 of its 476
  pins, which makes the own check the more pessimistic. The top's via at
  that column lands inside the pin box, 21 nm of M6 from the node. VSS
  (0.51% against 0.36%) was not run again and is assumed to have the same
  cause. The own check is left as it is, and passes at the
  specification's power.
- The release run could not compare the lock (see Verdicts).
