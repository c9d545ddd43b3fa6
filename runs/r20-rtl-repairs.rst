RTL repairs and new layouts of both levels
==========================================

Three faults of the RTL were seen at the unit's ports, each with a failing case:

- STATUS bit 6 showed a held start only. A drain held behind a point packet read 0x20 where 0x60 was due, and a start released by a packet's last beat read 0x00 for the cycles until the slices' busy came back through both pin registers.
- A pair packet that ended after an entry's low half dropped that half, because the pair table has no write mask and the low half waited in a register for its high half.
- The image-space sums fell short of 2^-8 of their unit. The gradients were floored to ten fractional bits, the residual cut to ten and the weighted terms and sums kept with twelve. On a scene with strong gradients a drained gradient sum read 1.92296e6 against 1.92545e6, with a tolerance of 1,880.

The testbench took two new runs, ``packet_edges`` and ``precision`` (commit 55701f6), which failed on the RTL as it stood with the figures above, and a unit check of the residual unit, ``make test-sums-bound``, holds each of the 15 sums to its exact value. The repairs (commits a1ddcc9, 92d50c5 and 76c9187) make both runs and the check pass. The same layouts also carry ``cfg_stale``, the configuration pins' flag that release 1.2's base had as a metal-only ECO (run record Configuration pins at idle, a metal-only ECO), now in the RTL (commit e624c83). The ECO's scripts, patch and sign-off configuration stay in the tree for the layouts of commit b54745a.

The widening adds 5,565 cells to the slice at synthesis (80,991 against 75,426) and 838 um2 to its starting area. Both levels were laid out again with the outlines, pins and abstract of release 1.0.

Runs
----

The first layouts of the repaired RTL (commit 76c9187) failed the flow gate at both levels. After detailed routing the slice's clock wires reached some configuration pin registers later than the global routes had promised, and their inputs, held to the boundary's 25 ps margin, missed hold by 2.7 ps at the fast corner. At the top, three slice outputs (``out_data[50]``, ``[44]`` and ``[25]``) had their drivers placed across the slice from their pins and reached 357 ps of slew against the top's 320 ps, which the slice's own 5 fF load had not shown::

    wire16574/A                           320.00  356.83  -36.83 (VIOLATED)
    u_slice2/out_data[50]                 320.00  356.83  -36.83 (VIOLATED)

The slice took a hold repair stage on the routed database's extracted wires (``flow/rsu_slice/eco.tcl``, as the top's), and its outputs a slew limit of 220 ps in its constraints. The top then still showed the old violations, because only its floorplan stamp held the slice's views and its floorplan came out the same, so every later stage was kept. Each top stage's stamp now holds them (commit 915beef).

Flat timing of those layouts failed the specification's skew limit: 140.6 ps at SS against 120 ps, 136.0 ps inside each slice. Four SRAMs were clocked 60 to 100 ps ahead of the registers (points memory 0 at 147 ps, bank 5 at 148 ps, registers 220 to 295 ps), because the rule of hanging each SRAM gate one level above its nearest leaf buffer put them near the root where that buffer hung high in the tree. Each gate is now tried on three nets and stays where its SRAM's arrival comes nearest the registers' mean (commit 0bf0077). Skew fell to 94.1 ps.

Flat timing then read the spine registers behind the north slices' outputs 2.7 ps short of the slice's minimum-delay budget at SS (outputs no earlier than 25 ps before the slice's mean register arrival), while their hold through the slice view kept 200 ps. A 33 ps boundary hold margin in the top's repair stage changed nothing (-2.9 ps), since no path was short of it. The post-route hold repair now takes the slices' early cell delays at 0.6, about the budget's share of the view's clock-to-output at SS, and every flat item passes (commit e1c56b8).

==========================================  ========================  ========================  ========================
Figure                                      1.2 base, layouts of      first layouts of the      layouts of e1c56b8
                                            b54745a                   repaired RTL (76c9187)
==========================================  ========================  ========================  ========================
slice setup and hold, flow                  +22.9 ps, +6.0 ps         +20.0 ps, -2.7 ps         +20.0 ps, +8.1 ps
                                            (sign-off)
top setup and hold, flow                    +54.6 ps, +3.4 ps         +54.1 ps, +3.7 ps         +46.2 ps, +5.4 ps
                                            (sign-off)
flow gate                                   PASS                      FAIL at both levels       PASS
flat setup and hold                         +5.8 ps, +3.3 ps          not run                   +3.4 ps, +5.4 ps
flat skew, SS and FF                        73.4 ps, 54.5 ps          not run                   94.1 ps, 72.7 ps
least slice budget margins                  +40.5 ps, +21.3 ps        not run                   +69.5 ps, +2.8 ps
slice cells routed                          87,973                    not counted               98,474
top cells routed                            25,668                    not counted               26,909
slice utilization placed, routed            63.1%, 65.2%              65%                       65.6%, 68%
==========================================  ========================  ========================  ========================

Sign-off
--------

The whole sign-off of the slice ended SIGNOFF PASS (28 checks passed) and that of the top SIGNOFF PASS (29 checks passed), at ``-j 8`` and ``-j 10`` with ``--record`` on the layouts of commit e1c56b8 (excerpts in runs/excerpts). A first slice run failed ``gatesim`` on the ``precision`` run alone: the netlist runs start every variable of the bench at random, and the bench read its tile and bound files up to the first unknown word, so it read random bounds. The bench now fills both memories with a sentinel first (commit 9ad7862), and the first top run, 28 checks passed, failed only ``levels`` on that slice report. Both levels were run again whole.

====================  ====================  ====================
Figure                slice                 top
====================  ====================  ====================
setup at SS           +20.9 ps              +57.2 ps
hold at FF            +7.8 ps               +6.3 ps
power, workload       43.63 mW              184.36 mW
mutants               28 and 19             29 and 17
====================  ====================  ====================

The project's own checks on the same layouts: flat timing 116 of 116 items, scan shift 8 and 36 chains, four-state reset 15 of 15, floorplan checks pass but the two listed utilizations, hand-off 27 of 27, constraints read back with the same slacks, CHIP CONTEXT PASS, own IR 0.846% and 0.990%, idle power 133.12 mW with the register file at 0.293 mW (at most 0.40). Not run for these layouts: ``.ci/run``, ``make signoff`` and ``make handoff`` from a clean checkout.
