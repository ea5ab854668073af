Lane clock tree and routing (r04)
=================================

Three faults stopped the first pass through the clock tree and the router.

The SRAM clock pins hung on a leaf net of the register tree, as is usual for
macros, showed 247 ps of slew. The pins sit about 35 um up the SRAM channels,
so the SRAMs were clocked 113 ps after the registers and hold repair added
about 4,100 buffers. Each SRAM now has its own BUFx12f at the mouth of its
channel, fed from the net below the root buffer. The SRAMs then arrive 9 to
59 ps before the registers at SS, and hold repair adds about 340 buffers.

With a skew bound of 25 ps, a crossbar port register sat 34 ps from the mean
arrival, over the 30 ps that sign-off allows at ports. A bound of 15 ps brings
it to 10 ps.

The router reached none of the 1,620 SRAM pins (DRT-0073), because the macros
were not on the M4 track grid, and about 930 M4 markers remained on two SRAMs
whose pins could only leave by a via onto their own supply rails. The macros
are now snapped to the M4 grid in y and moved under one pitch in x.

Sign-off, ``--only`` timing, layout and electrical checks on this layout::

    slack        setup func SS +0.0499 ns, hold FF +0.0086 ns
    clocks       clock_latency_ns 0.1747, clock_skew_ns 0.0292, port_skew_ns 0.0163
    fail port_buffers: 5 ports meet logic with no buffer or pad between:
         diff_ready, job_ref_grant, job_test_grant, xbar_slot[0], xbar_slot[2]
    router_violations 8: V3 and V4 cut spacing, M5 end-of-line, one M2 spacing

Still open after this run: the 8 markers, the unbuffered ports, 4 to 8 nm gaps
between the abutting SRAM pairs left by the x move, and 9 gcell edges over the
adjusted capacity at the end of global routing. DRC, LVS, power and IR drop
were not run.
