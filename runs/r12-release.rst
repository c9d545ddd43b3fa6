Clean rebuild and release runs of 1.0
=====================================

Release 1.0 was rebuilt from clean checkouts of commit dea207f, each with an empty build folder and an empty home folder. The commit holds the one-lane design of commit 960d99a, the layouts of commit 4583534 and the testbench case ``exact_couplings`` (commit d79d3b8), which catches two mutants of the one-lane draw.

Two clones ran side by side on the 15 cores. In the first, ``.ci/run`` passed in 53 minutes: the sign-off command's lock, design, bench, mutant and coverage checks at both levels, the flow through detailed routing, the early sign-off of both placed levels, the floorplan checks, the flow gate and both equivalence proofs. In the second, ``make signoff THREADS=6 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record`` rebuilt both levels, ran the whole sign-off at each level and then the project's own checks, which build the hand-off views. It took 2 hours 36 minutes, of which the slice's run took 64 minutes, beside the continuous-integration run, and the top's 74, with its DRC the last check to end. The final DEF files of both levels were byte-identical in the two clones, in the project's build folder and to those of commit 4583534.

Whole sign-off
--------------

The slice passed (SIGNOFF PASS, 28 checks). The top passed 28 checks and ended SIGNOFF OPEN with only ``ir`` open as listed:

::

    OPEN  ir           0 of 2 items passed, 1358 s
            fail drop/VDD: 4.3351 % (at most 2), 30.3 mV at u_slice3 (251.295, 105.965) [open: tool: ...]
            fail drop/VSS: 4.5171 % (at most 2), 31.6 mV at u_slice0 (185.184, 104.404) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 4424 s
            note: 210552 markers lie in 14 rules that stock blocks break too, and are not judged
    SIGNOFF OPEN rsu (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

===================================  =======================  =======================
Figure                               two lanes, 8d7a219       one lane, dea207f
===================================  =======================  =======================
slice setup, SS                      +45.8 ps                 +50.2 ps
slice hold, FF                       +6.8 ps                  +7.2 ps
slice power, workload                104.88 mW                102.20 mW
slice IR drop                        0.544%                   0.506%
slice coverage, lines and branches   99.36%, 98.40%           99.38%, 98.41%
slice mutants, all and control       28 of 30, 19 of 20       28 of 30, 19 of 20
top setup, SS                        +59.2 ps                 +75.2 ps
top hold, FF                         +7.5 ps                  +10.1 ps
unit power, workload                 436.36 mW                425.39 mW
top IR drop, sign-off, VDD and VSS   4.341%, 4.076%           4.335%, 4.517%
top IR drop, own check               1.611%, 0.835%           1.563%, 0.963%
top coverage, lines and branches     99.43%, 98.58%           99.45%, 98.58%
top mutants, all and control         26 of 30, 17 of 20       26 of 30, 17 of 20
lane cycles a four-target point      1,112                    1,097
DRC markers outside stock classes    0, 0                     0, 0
===================================  =======================  =======================

The ``tool:`` rows of the IR drop were tried again in this run. The command still takes each slice's whole current at one node of its supply terminal, and its figures stay those of a single via stack, now worst on VSS at ``u_slice0``. The rows stay, with the new figures. ``make ir-top``, which spreads each slice's 102.2 mW over its 306 to 323 via arrays, reads 1.563% on VDD at a clock buffer in the south band and 0.963% on VSS, against the top's 2%.

The ``--record`` runs wrote 14 figures of the slice and 16 of the top to runs/signoff.csv, which is committed with this record. The output excerpts are runs/excerpts/rsu_slice-signoff-dea207f.txt and runs/excerpts/rsu-signoff-dea207f.txt.

Own checks
----------

Every own check passed on the same layouts, and only the listed spine utilization stayed open.

==================================  ============================================================================
Check                               Result
==================================  ============================================================================
flat timing                         116 of 116 items; setup +36.5 ps (SS), hold +7.3 ps (FF), shift +6,832.2 ps
                                    and +7.3 ps; insertion 364.2 ps and 245.2 ps, skew 32.9 ps and 26.4 ps;
                                    least budget margins +117.8 ps (maximum) and +33.7 ps (minimum)
scan shift                          8 slice chains of 2,584 to 2,585 flip-flops, 36 at the top
four-state reset                    15 of 15
floorplan, slice                    every item passed, SLVT 4.9% placed
floorplan, top                      every item passed but the spine's 31.8% (open, listed)
IR drop of the top                  1.563% on VDD, 0.963% on VSS
hand-off views                      22 of 22 items
chip context                        CHIP CONTEXT PASS, setup +377.0 ps into the unit, hold +18.8 ps out of it
flow gate                           PASS at both levels
==================================  ============================================================================

Release runs
------------

``signoff run signoff/rsu_slice.toml --release -j 8`` and then ``signoff run signoff/rsu.toml --release -j 14`` ran in the same clone after the whole runs, each into a folder of its own and one at a time. The slice's release run passed in 55 minutes (SIGNOFF PASS, 29 checks) with the figures of its whole run. Its ``record`` check, which the whole run had left out because ``--record`` wrote the figures, passed 16 of 16 items against runs/signoff.csv. The output excerpt is runs/excerpts/rsu_slice-release-dea207f.txt.

The top's release run ended SIGNOFF FAIL in 43 minutes, with 29 checks passed and only ``ir`` failed, with the figures above. A release run allows no open item, so the two listed ``tool:`` rows count as failures there. Its ``record`` check passed 18 of 18 items. The output excerpt is runs/excerpts/rsu-release-dea207f.txt.

::

    FAIL  ir           0 of 2 items passed, 928 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL rsu (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Found in the run
----------------

The flat timing check's bad input with a 200 ps setup cut no longer failed, because the one-lane layouts keep +218.4 ps of setup at FF. The case now cuts 300 ps and fails with ``setup/func/FF`` at -81.6 ps (commit 62808a7).

The slice's mutant draw at one lane holds a new control survivor, 106 (``wb_kind[l] == WB_TEMP`` stuck at 1 in the write enable of ``temp[23]``). Only temp write-backs carry an index above 7, so the change has no effect once a reset has cleared the write-back tags. A hand copy with the compare stuck for that register passed all ten runs, and one with it stuck for every temp failed all ten (RSU verification, section Mutants).

``make handoff`` was then run alone in a third clean clone (commit 8c14522, which differs from dea207f only in documents, the pending list's reasons and the flat check's bad input), and its views did not match those of the whole run. The abstract, the pin map and the slice's SPEF were equal, while the GDS, netlist, top SPEF, timing views and constraints differed. Its top had been placed against the slice's stand-in views (the log reads ``build/flow/rsu/slice/rsu_slice.lib``), because make takes the slice's own views only where they exist when it reads its rules, and a single call from an empty build folder reaches the top's stages before the slice has written them. ``make flow`` and ``make signoff`` build the top in a second call and were not affected. ``make handoff`` now runs ``make flow`` first in a call of its own (commit a10751e). Run again alone in a clean clone of that commit, it took 13 minutes, placed the top against the slice's own views, and wrote views equal to those of the whole run, file for file, except for the dates that the GDS records of each library and cell carry.

The reasons of the two IR rows in signoff/pending were brought to this run's figures after it (commit 87d53d5). The pending list of dea207f holds the old figures in its reasons, and the rows' names, which the verdict reads, are the same.

Not run
-------

``make model`` (the Murphi models) and ``make lane-trial`` were not run again. The chip context check's bad inputs were run in a scratch folder on the same layouts, not by ``make signoff``. The equivalence proofs ran in the continuous-integration clone, not in ``make signoff``, which does not call them.
