Boundary margins at the top, scan shift budgets and the slice's first whole pass
===================================================================================

Three faults of the run in r05-grid-change.rst were fixed at the top, and the flat check then passed every item. The layouts of both levels were built again from a clean build folder at commit 24ce8b6 with THREADS=6, and gave the same figures as the runs that decided the fixes.

Hold at the sample response registers
-------------------------------------

The top's worst hold path ran from ``smp1_rsp[55]`` into ``u_spine.u_relay1.port_rsp_q[55]`` at -5.3 ps. The top's hold repair kept its 25 ps boundary margin only at the registers beside the slice pins. The registers behind the unit's own data inputs were repaired to the plain target, and the 30 ps between the mean clock arrival and that register's clock used it up. The repair now keeps the margin at the registers behind every data input as well, except the clock, scan enable and APB clock pins (commit 119b51b). The top's constraints skip the driving cells when they are read for the slice's timing views, as the plan requires.

Scan shift budgets of the slice
-------------------------------

The slice's scan pins missed the 400 ps port budgets of shift mode by up to 580 ps in the flat check, because the scan ports of the unit run straight to the slices with no spine register between. A shift cycle is 10 ns, so the slice's scan pins now take 4,500 ps of it as their budget on either side (commit b35aa65). Shift timing across both levels had 6.9 ns of setup slack before the change and still has 6.8 ns.

Spine registers at the slice outputs
------------------------------------

The flat check then found one slice output over its budget in one context:

::

    budget_max/output/func/SS/u_slice2   -45.9   u_slice2/ev_flag

The spine register that takes ``ev_flag`` had been placed near its other loads in the middle of the spine, about 90 um from the slice pin, so the slice's share of the cycle was spent on the top's wire. After timing-driven placement the top now moves each of the 339 spine registers that take a slice output at D to the slice pin, then legalizes (commit f6f0bff).

Figures
-------

=====================================  ==================  ==================
Figure                                 before              f6f0bff, 24ce8b6
=====================================  ==================  ==================
top setup, flow, SS                    +8.0 ps             +54.2 ps
top hold, flow, FF                     -5.3 ps             +7.9 ps
top overflow after global route        0                   1 gcell edge
flat setup, func, SS                   not run             +35.7 ps
flat hold, func, FF                    not run             +7.3 ps
flat setup, shift, SS                  not run             +6,817.8 ps
worst slice budget margin, flat        -45.9 ps            +23.3 ps
clock insertion, flat, SS and FF       not run             387.8 and 256.6 ps
clock skew, flat, SS and FF            not run             39.2 and 26.5 ps
flat check items                       not run             116 of 116 pass
=====================================  ==================  ==================

The figures before are those of commit 6eeac32, except the budget margin, which the flat check read on the layouts of commit b35aa65. After the fix the worst budget margin is +23.3 ps, the minimum-delay check of the scan inputs of ``u_slice1`` in shift mode. In functional mode it is +34.7 ps (minimum delay, outputs of ``u_slice0``), and the worst maximum-delay margin is +40.9 ps (outputs of ``u_slice1``). The slice figures did not change, because every fix was at the top: setup +35.7 ps, hold +7.3 ps, no overflow and no router marker.

One gcell edge of the top overflows after global routing, on the east edge of ``u_slice1`` at x 212.0 to 212.6 um and y 300.4 um, where the slice's obstructions leave no horizontal track. The net is ``scan_in[32]``, and detailed routing routes it with no marker. A run with 100 congestion iterations left the same edge. The item stays open in signoff/pending.

The slice's first whole pass
----------------------------

The whole sign-off of the slice (``signoff run signoff/rsu_slice.toml -j 4 --record``, commit f6f0bff, 110 minutes) passed 27 checks, among them setup (+45.8 ps), hold (+6.8 ps), power (104.88 mW), IR drop, DRC, LVS, coverage and mutants. It failed only ``record``, because signoff/pending still listed the record row that the run made obsolete. The row was removed at commit 24ce8b6, which also holds the figures that the run recorded in runs/signoff.csv.

Not run on these layouts: a second whole run of the slice.
