Slice grid change, and the top's hold at a sample port register
===============================================================

The row-end strap pairs of the slice grid (commit a1267b5) took the slice's static drop from 1.313% to 0.54% and were checked through routing in a build of their own. The continuous-integration flow then ran both levels from a clean checkout of commit 6eeac32 at THREADS=6.

=====================  =================  =================
Figure                 c758eaa            6eeac32, CI flow
=====================  =================  =================
slice setup            +21.4 ps           +35.7 ps
slice hold             +5.0 ps            +7.3 ps
slice markers          0                  0
top setup              +97.4 ps           +8.0 ps
top hold               +6.7 ps            -5.3 ps
top markers            0                  0
=====================  =================  =================

The top's new timing views of the slice moved its paths. The worst hold path now runs from the input port smp1_rsp[55] into the port register u_spine.u_relay1.port_rsp_q[55]:

::

    207.4  clock network delay (propagated)          input budget counts from the mean arrival
     32.1  hold4454/Y (BUFx2_ASAP7_75t_R)
    237.1  clock network delay (propagated)          the register's own clock
     -5.3  slack (VIOLATED)

The register's clock arrives 30 ps after the mean arrival that the input's zero minimum delay counts from, and the hold buffer placed before routing came out 5 ps short after it. The item stays open in signoff/pending. The top's setup margin fell from 97.4 to 8.0 ps in the same run, which was not analysed further.

In the same run the floorplan check reported scan chain 3 of the slice ending after 2,406 flops. Timing repair had put a CKINVDCx16 into the chain, which the check's tracer did not follow; the check now follows clock-inverter cells too.

Not run on this build: the whole sign-off, flat timing and the scan shift simulation.
