Lane placement timing (r01, r02)
================================

The first lane flow placed the lane at 54% starting utilization and timed it at
SS with ideal clocks and no repair. It missed by 109.8 ps with a TNS of
-24.9 ns (r01). All of the worst 20 paths ran inside the CORDIC stages and the
fit's multiplier::

    -97.0  u_cordic.stage_y[6][18] -> u_cordic.stage_z[7][16]
    -90.1  u_cordic.stage_z[3][17] -> u_cordic.stage_z[4][17]
    -77.0  u_phase_fit.weight_1[2] -> u_phase_fit.product_low[23]

A CORDIC stage is one 19-bit add or subtract chosen by a register bit, so the
logic depth was not the cause. Synthesis had met 941 ps with 0 ps to spare and
picked slow adders wherever it could, and the placed wires and the fanout of
the direction bit (56 loads) then cost 60 to 100 ps.

We synthesize against 850 ps while every later stage times the sign-off
constraints at 941 ps, infer clock gates only for enables of 16 bits or more
(226 gates became 160), and repair after global placement: timing-driven
global placement, a fanout limit of 32, repair_design with 10% of the slew and
capacitance limits in hand, and repair_timing with a 20 ps margin.

============================= ========== ========== ============= ===========
step                          WNS (ps)   TNS (ps)   SLVT (synth)  utilization
============================= ========== ========== ============= ===========
first flow                    -109.8     -24,856    7.7%          54.9%
850 ps synthesis              -47.7      -47.7      11.4%         55.1%
16-bit clock gates            -30.0      -41.1      12.2%         55.0%
repair                        +41.0      0          12.2%         55.5%
timing-driven placement (r02) +54.2      0          12.2%         55.5%
============================= ========== ========== ============= ===========

The worst remaining path is 17 cells, ``u_control.state[0]`` to
``inflight[9]`` (+54.2 ps). Hold (-6.8 ps on input ports) was left for after
the clock tree.
