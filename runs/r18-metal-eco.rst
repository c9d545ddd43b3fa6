Configuration pins at idle, a metal-only ECO
============================================

Release 1.1's idle breakdown put the spine's register file at 1.18 mW against 0.35 mW on the workload. In ``rsu_regs`` the 416 configuration pin registers toward the slices (``slice_cfg_huber``, ``slice_cfg_prior``, ``slice_cfg_floor``, ``slice_cfg_width``, ``slice_cfg_height``) sit behind ``u_configuration_gate``, whose enable is ``!cfg_hold``. At idle no run holds the pins, so the gate opens in every cycle and the registers reload values that have not changed.

The cause was confirmed on the idle activity of release 1.1 (``make power-idle`` on its release run): the gate's output net toggles at 2.2 x 10^9 a second, twice the clock frequency, so the gated clock runs in every cycle, and the register file's 1.175 mW at idle are 0.471 mW of clock network and 0.702 mW of register clock pins, with no data power.

Change
------

One flag, ``cfg_stale``, is set by every configuration write and by the core reset (the OR of the four register gates' enables) and held while ``cfg_hold`` is high, and the gate's enable becomes ``cfg_stale`` and not ``cfg_hold``. The patch is ``eco/rsu_regs.patch``. Make applies it to a copy of rtl/ under build/eco, so the released RTL and scripts, and with them the base layout, stay as they were. ``make test-eco`` compares the pins of the patched and the released ``rsu_regs`` cycle by cycle over 22,054 cycles (writes at idle, during a run, during a drain, in the cycles around the end of a hold, around a core reset and an APB reset alone, each followed by an access in the next cycle, then 20,000 random cycles) and passes. ``make test-eco-first`` runs it on the plan's first version, whose gate enable was the write strobes, and passes only because the test fails there: at cycle 60, after an idle write of the Huber threshold, slice 0's pins hold 0x0 against 0x367a.

ECO stage
---------

The patched RTL is synthesized (``build/flow/rsu_eco/1_synth.v``) as the reference of the proofs. The ECO stage reads the base's final top database, takes the island nearest the configuration gate, the ``cfg_hold`` flip-flop and the drivers of the four enables (island ``a2``, in the channel west of the spine), and connects its spares: NOR2, NOR2, NAND2 and an inverter form the OR of the enables, an OAI22 gives the flip-flop's next state, and an inverter and an AOI22 with the tie-high cell give the gate's enable. The flip-flop takes its clock from the nearest leaf of ``clk``'s free tree that holds two chain neighbours, neither a synchronizer stage (``clknet_leaf_42_clock_south_2_out``, between ``u_regs.rejected[11]`` and ``u_regs.rejected[10]``), its scan enable from the first neighbour, and joins the chain between them through the island's two hold buffers. The stage checks that no cell was added, removed, moved or resized.

Only the 20 changed nets lose their wires, the clock leaf excepted, which keeps its wire and gains a branch. Routed with the rest of the layout, the router also moved four neighbouring nets (``_08225_``, ``_08235_``, ``_09362_``, ``net8870``), and it did the same with every other net set dont_touch. Every other net's wire is therefore held as special wire in a copy of the layout (26,534 nets, 492,200 shapes), the 20 nets are routed there alone, and their routes are spliced into the connected layout, which the last session checks whole and times. The router's own count in the held session (23,495) takes in the held shapes one by one, each short of the minimum area, and is not a figure of the layout. On the spliced layout a fresh check finds no router marker, and exactly the 20 nets differ from the base in the DEF. A first try that destroyed the clock leaf's wire left three end-of-line markers between the leaf and a held net.

==================================  ================  ================
Figure                              Base (top)        ECO
==================================  ================  ================
setup at SS, hold at FF (flow)      +46.5, +3.3 ps    +46.5, +3.3 ps
hold on the new scan hops (FF)                        +52.2, +62.9 ps
hold, ``cfg_hold`` to the flag                        +29.1 ps
setup into the gate's enable                          +102.5 ps
router markers                      0                 0
nets routed again                                     20
==================================  ================  ================

Own checks on the ECO'd unit
----------------------------

Flat timing passes all 116 items on the ECO'd top with the base slice: setup +11.5 ps and hold +16.9 ps at SS, hold +3.3 ps at FF, shift +6,801.3 ps and +3.3 ps, insertion 416.9 ps and skew 73.4 ps at SS (280.2 and 54.5 ps at FF), least budget margins +40.5 ps and +21.3 ps. Setup is 5.7 ps better than on the base on the same ``sol_data[239]`` path, whose cells and wires are the same; the difference is on the capture side. The port budget's reference pin, taken at the registers' mean arrival, moved with the new sink to another register (``u_slice2/u_points.host_bits[278]`` instead of ``u_slice0/u_backend.u_file.g_temp[19].temp_word[0]``), whose clock path shares more of the tree with the launch (22.1 against 15.9 ps of pessimism removed). The scan simulation passes 8 and 36 chains, with 43 spare flip-flops set aside and one in a chain (chain 33, 1,913 flip-flops against 1,912 in the base, now inverting). The four-state reset simulation passes 15 of 15 with the patched ``rsu_regs``. The hand-off views of the ECO'd unit pass the hand-off check, 27 of 27, against release 1.0's pin map and abstract.

Proof
-----

eqcheck could not pair the spare flip-flop with ``cfg_stale``. With the synthesis stages of the patched RTL as hints, and again with those of the base, the proof ended INCONCLUSIVE after 524 and 423 s. ``equiv-eco`` now puts a copy of the ECO's netlist with the flip-flop under its RTL name last in the chain of stages, which eqcheck takes as a hint only, and the proof ends EQUIVALENT in 11 s. A copy of the netlist whose AOI22 ignores ``cfg_hold`` is NOT-EQUIVALENT under the same job.

Sign-off and idle power
-----------------------

The ECO's configuration (``signoff/rsu_eco.toml``: the locked top limits, the top's settings, the patched RTL and its synthesis, a frozen table against the base's final DEF and the goals below) ended SIGNOFF PASS with 30 checks (excerpt in runs/excerpts):

::

    PASS  frozen       8 of 8 items passed
            pass base_layers: 0 changes  pins: 0  outline: 0  clock_tree: 0 (one change excepted)
            pass layer/M8, layer/V8, layer/M9: 0 changes
    figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=20
    PASS  goals        4 of 4: nets_rerouted 20 (at most 20), power_mw 182.74 (at most 182.77)
    SIGNOFF PASS rsu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The one cell added is the new sink of the clock tree, which the table excepts; the base layers hold the same cells in the same places. The testbench (14 of 14 items on the patched RTL and the ECO's netlist), ``equiv`` against the patched synthesis, ``rtl`` against the patched RTL, the mutants (28 of 30 and 17 of 20 on the patched RTL, the same 50 mutants as the top's draw with the same five survivors; the three in ``rsu_regs`` are caught, and none lies on the new flag) and coverage (99.46% and 98.42%) pass. Setup and hold at sign-off are +54.6 ps and +3.4 ps, as in the base, and the IR drop 1.825% and 1.911%.

``make power-idle`` on the ECO's sign-off inputs (``POWER_TOP=rsu_eco``) shows the gate's output net still at idle, and ``make check-eco-idle`` passes:

===========================  ==========  ==========  ==========
Idle, mW                     1.1         1.2 base    1.2 ECO
===========================  ==========  ==========  ==========
register file                1.175       1.111       0.251
spine and port bands         5.57        5.48        4.62
unit                         133.72      134.03      133.17
===========================  ==========  ==========  ==========

On the workload the unit draws 182.74 mW against the base's 182.77 mW.

Not done
--------

The chip's own ECO flow was not run, and the ECO changes only the top. The island choice and the hold buffers rest on the layout of this base, so another base would need the stage to choose again.
