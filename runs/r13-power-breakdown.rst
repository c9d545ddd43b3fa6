Power by unit in release 1.0
============================

The power of release 1.0 was split by unit and by kind of cell, for the workload that the sign-off's ``power`` check used and for an idle unit. The layouts are those of commit dea207f. The workload activity is that of the whole sign-off runs of the same commit at both levels (run record Clean rebuild and release runs of 1.0), in which the testbench's ``workload`` run was simulated on the final netlists. ``make power-breakdown`` and ``make power-idle`` repeat both on any build and sign-off folder (``POWER_FLOW``, ``POWER_SIGNOFF``, ``POWER_BUILD``), and write each table as CSV and reStructuredText into ``build/power/``.

Method
------

The analysis is OpenROAD's static power analysis with the inputs of the sign-off check: the sign-off's layout database of each level, its TT parasitics, the TT Liberty of all three threshold voltages with the SRAM views, the ports' drivers and loads, a 909 ps clock, and a toggle density and duty on every connected pin. A pin without activity stops the run, and so does an input that cannot be read.

Each cell is put in one group:

=====================  ===================================================================
Group                  Cells and power
=====================  ===================================================================
clock network          buffers, inverters and clock gates reached from ``clk`` and ``pclk``
                       before a register or memory clock pin, with their wires
register clock pins    a flip-flop's internal power with only its clock pin toggling
register data          the rest of a flip-flop's internal power, and its output wire
combinational logic    every other cell, with its output wire
SRAM Liberty           internal power of the SRAM views and the SRAMs' output wires
SRAM allowance         the fixed ``power.macro_mw`` of each SRAM (2.0 mW for a 256x64 or
                       64x256 macro, 3.0 mW for a 256x128 one), whatever the activity
leakage                leakage of every cell, in its own column
=====================  ===================================================================

The clock pin's share comes from a second pass in the same session. Every pin of a flip-flop, clock gate or SRAM except its clock is held still with its duty kept, so that state-dependent tables are read as before, and the flip-flop's internal power in that pass is its clock pin's. Every duty is read before the first change, because each read after a change propagates the whole design's activity again.

Registers and SRAMs belong to the unit that their RTL hierarchy names (``u_backend.u_file`` is the operand file, ``u_backend.u_expand``, ``u_schur`` and ``u_point`` are the sequencers, ``u_backend`` itself is issue and write-back). Every other cell, clock buffers included, goes to the unit that takes the largest share of its fanout. A register or SRAM pin counts one for its unit, another cell counts with its own shares, and the shares of a cell are averaged over its output loads. A cell whose fanout reaches no register goes by its fan-in in the same way, and one with neither goes to the glue. At the top, a buffer or inverter on a port's net is a port buffer, each slice counts as a port, and the clock buffers that feed only slice clock pins form their own row.

For idle, ``tests/idle/idle_tb.sv`` runs the whole unit at gate level: the top's final netlist with the four slices' final netlists, the kit's cell models and the SRAM models of 1.0, from ``scripts/kit_cell_models.py`` and ``rtl/macro_models/``. Both resets are released, ``win_ready`` rose at cycle 293 when the clear pass ended, and the activity is taken over 4,000 cycles of ``clk`` (3,636 ns, with ``pclk`` at 5 ns) from cycle 600, while the bench checks that the unit stays idle. No window is loaded and the APB bus is quiet. Registers without a reset start at random values, since a four-state run leaves 312,250 of 478,686 nets unknown through the window; the toggle count is the same either way (18,347,629). The simulator's SAIF gives each net's toggles and high time, which are put on the net's pins. The slice is analysed with ``u_slice0``'s activity and the spine with the top's, and the unit is four slices and the spine. The method needs no change for clock gates: the kit's ICG model is in the cell models, ICG cells join the clock network, and an SRAM behind a gate still counts in its unit.

Workload
--------

Power in mW, at TT, for one slice:

======================  =========  ==========  =========  =====  =========  ==========  =======  ======
Unit                    Clock net  Reg. clock  Reg. data  Logic  SRAM Lib.  SRAM fixed  Leakage   Total
======================  =========  ==========  =========  =====  =========  ==========  =======  ======
warp                         1.32        3.13       0.06   0.16       0.00        0.00     0.03    4.70
residual                     2.21        4.84       0.08   0.30       0.00        0.00     0.02    7.45
sample                       0.94        2.07       0.22   0.56       0.00        0.00     0.01    3.80
point store                  0.64        1.36       0.00   0.00       5.92        6.00     0.26   14.19
pair table                   0.07        0.17       0.00   0.00       2.96        2.00     0.13    5.34
record                       0.12        1.41       0.01   0.03       0.00        0.00     0.00    1.57
control                      0.06        0.20       0.00   0.00       0.00        0.00     0.00    0.25
operand file                 4.44        7.89       0.01   0.59       0.00        0.00     0.02   12.96
lane                         0.24        0.69       0.40   1.46       0.00        0.00     0.02    2.80
sequencers                   0.97        2.57       0.08   0.14       0.00        0.00     0.02    3.78
output packets               0.35        0.70       0.01   0.05       0.00        0.00     0.02    1.13
accumulator                  0.41        0.54       0.22   0.72      23.76       16.00     1.03   42.69
issue and write-back         0.00        0.10       0.01   0.00       0.00        0.00     0.00    0.11
pin registers and glue       0.22        0.65       0.16   0.41       0.00        0.00     0.00    1.44
total                       12.00       26.32       1.24   4.43      32.65       24.00     1.57  102.20
======================  =========  ==========  =========  =====  =========  ==========  =======  ======

The spine and port bands:

=======================  =========  ==========  =========  =====  =======  =====
Unit                     Clock net  Reg. clock  Reg. data  Logic  Leakage  Total
=======================  =========  ==========  =========  =====  =======  =====
APB slave and responder       0.04        0.07       0.00   0.00     0.00   0.11
register file                 0.42        0.84       0.00   0.03     0.00   1.28
loader                        0.64        1.34       0.01   0.03     0.01   2.02
merge                         1.75        3.27       0.05   0.28     0.01   5.37
sample relays                 0.86        1.74       1.39   3.09     0.00   7.08
reset tree                    0.00        0.02       0.00   0.00     0.00   0.02
port buffers                  0.00        0.00       0.00   0.58     0.00   0.58
clock to the slices           0.13        0.00       0.00   0.00     0.00   0.13
total                         3.84        7.26       1.45   4.01     0.03  16.59
=======================  =========  ==========  =========  =====  =======  =====

Every total equals the sign-off figure to the rounding of the report: the slice 102.201 mW, the spine 16.585 mW, and the unit 425.393 mW against 425.390 mW, because the unit table adds four slices' rows after rounding each to 1 uW. The groups also match the check's own: clock network and its leakage 12.015 mW, flip-flops 27.583, logic 4.538, SRAMs with the allowance 58.065, and at the top 3.847, 8.710 and 4.028.

Idle
----

Power in mW, at TT, for one idle slice:

======================  =========  ==========  =========  =====  =========  ==========  =======  =====
Unit                    Clock net  Reg. clock  Reg. data  Logic  SRAM Lib.  SRAM fixed  Leakage  Total
======================  =========  ==========  =========  =====  =========  ==========  =======  =====
warp                         1.32        3.32       0.00   0.00       0.00        0.00     0.04   4.68
residual                     2.21        5.13       0.00   0.00       0.00        0.00     0.03   7.37
sample                       0.94        2.22       0.00   0.00       0.00        0.00     0.01   3.16
point store                  0.64        1.36       0.00   0.00       5.92        6.00     0.26  14.18
pair table                   0.07        0.17       0.00   0.00       2.96        2.00     0.13   5.34
record                       0.12        1.47       0.00   0.00       0.00        0.00     0.00   1.60
control                      0.06        0.21       0.00   0.00       0.00        0.00     0.00   0.26
operand file                 4.44        8.30       0.00   0.00       0.00        0.00     0.02  12.76
lane                         0.24        0.73       0.00   0.00       0.00        0.00     0.03   1.00
sequencers                   0.97        2.73       0.01   0.01       0.00        0.00     0.02   3.75
output packets               0.35        0.76       0.00   0.00       0.00        0.00     0.02   1.13
accumulator                  0.41        0.58       0.00   0.00      23.67       16.00     1.04  41.70
issue and write-back         0.00        0.10       0.00   0.00       0.00        0.00     0.00   0.10
pin registers and glue       0.22        0.68       0.00   0.00       0.00        0.00     0.00   0.90
total                       12.00       27.77       0.01   0.01      32.55       24.00     1.60  97.94
======================  =========  ==========  =========  =====  =========  ==========  =======  =====

The idle spine and port bands:

=======================  =========  ==========  =======  =====
Unit                     Clock net  Reg. clock  Leakage  Total
=======================  =========  ==========  =======  =====
APB slave and responder       0.04        0.07     0.00   0.11
register file                 0.42        0.84     0.00   1.26
loader                        0.64        1.34     0.01   1.98
merge                         1.75        3.53     0.01   5.30
sample relays                 0.86        1.89     0.00   2.76
reset tree                    0.00        0.02     0.00   0.02
port buffers                  0.00        0.00     0.00   0.00
clock to the slices           0.13        0.00     0.00   0.13
total                         3.84        7.69     0.03  11.55
=======================  =========  ==========  =======  =====

=================  ==========  ===========
Level              Workload    Idle
=================  ==========  ===========
slice              102.20      97.94
spine              16.59       11.55
unit               425.39      403.34
unit, without the  329.39      307.34
SRAM allowance
=================  ==========  ===========

An idle unit draws 95% of its workload power. Data activity is almost nil (96 uW for the whole unit), and what remains is the clock: the tree, every flip-flop's clock pin and the SRAMs' clock pins, which the 1.0 RTL does not gate. The register clock pins read slightly higher at idle than in the workload (27.77 against 26.32 mW a slice), because the clock pin's tables depend on the state of the flop, which the idle duties change.

Where power can be saved
------------------------

Clock gating has the most to gain. The register clock pins (26.3 mW a slice in the workload) and the clock network (12.0 mW) are 38% of the slice, while register data is 1.2 mW, so most flip-flops are clocked on cycles when they do not change. The operand file alone has 7.9 mW of clock pins and 4.4 mW of tree against 9 uW of data, and the residual (4.8 and 2.2 mW), the warp (3.1 and 1.3 mW) and the sequencers (2.6 and 1.0 mW) follow. The SRAMs' Liberty power (32.6 mW a slice, 23.8 mW of it in the eight accumulator banks) is nearly the same at idle (32.55 mW), so gating each macro's clock with its chip enable, as the wrappers now do, removes most of it whenever a memory is not accessed. In the spine, the merge (3.3 mW of clock pins) and the sample relays (1.7 mW) lead. An idle unit with every register and SRAM clock gated would be left with the clock trunk, the gates, leakage and the fixed allowance.

Threshold-voltage recovery has little to gain at TT. Leakage is 1.57 mW a slice, of which the SRAMs draw 1.42 mW. The standard cells leak 0.15 mW, 0.13 mW of it in the 8,739 SLVT cells. The clock tree is 484 SLVT BUFx12f buffers, which draw 11.9 mW, nearly all of it switching the tree's wires and the clock pins' load, which a slower threshold voltage does not reduce. The leakage figures are at TT only, and a hot corner would raise them.

Not done or not checked
-----------------------

The commands run were ``make power-breakdown`` and ``make power-idle`` with ``POWER_THREADS=1``, ``POWER_FLOW`` and ``POWER_SIGNOFF`` set to the release build folder, and for idle ``POWER_MACRO_MODELS`` set to the SRAM models of commit 9f77ead. Both ended with exit 0. The workload tables were also computed once before, from a separate run of the same analysis, with the same totals.

The first idle analysis of the slice stopped with ``Error: 3657 pins have no activity``. The SAIF reader had skipped pins joined to a list of nets (the SRAMs' buses and the slices' pins at the top), so the SRAM outputs' loads had no activity. The reader now expands such lists, and the slice's idle activity covers 456,641 pins, the same number as the sign-off check annotated.

Only ``u_slice0``'s idle activity was analysed, and the unit's idle figure counts it four times. The other slices differ only in ``slice_index``, which was not checked. The idle run was simulated with one seed for the registers without a reset, and without delays, so glitches are not counted. The accumulator's clear pass itself was not measured. The analysis was not run on netlists that contain clock gates, so the method's handling of ICG cells is untested.
