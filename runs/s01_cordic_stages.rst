Lane cell count and CORDIC stages (s01)
=======================================

The lane was synthesized at full size with the flow's synthesis script
(850 ps, RVT first, LVT and SLVT allowed) at both ends of the accepted range
of ``CORDIC_STAGES``. The 8-stage netlist was built from a copy of the lane's
package with only that constant changed.

=============== ============== ======= ============ ============ ============
CORDIC_STAGES   standard cells flops   RVT          LVT          SLVT
=============== ============== ======= ============ ============ ============
16              23,357         6,191   17,458       2,942        2,957 (12.7%)
8               21,530         5,658   16,452       3,051        2,027 (9.4%)
=============== ============== ======= ============ ============ ============

Sixteen stages come nearest to the estimate of about 26,000 cells a lane, and
they keep the tile at 11,857 cycles against 13,033 with eight (lane
testbench), so ``CORDIC_STAGES`` stays at 16. The top's own logic is 23,524
cells (lanes as black boxes), against the estimate of about 18,000: the
crossbar's fourteen 8:1 multiplexers of about 130 bits and their registers
take about 10,600 of them.
