r31: where the power of release 1.3 goes
=========================================

Before the low-power revision's RTL, we took the power of the 1.3 layouts
apart. r31 ran sign-off's timing and power checks again on the 1.3 parts
(the 1.2 lane, whose final DEF is ``dcc7bad8...``, and the revision-2 top,
``0a3ca9b5...``, both as listed in ``r30_c8_release.rst``), each into a
folder of its own, at 4 threads::

    signoff run signoff/dce_lane.toml --only timing,power -j 4 --out build/signoff/reference_13/lane
    signoff run signoff/handsaw_dce_eco1.toml --only timing,power -j 4 --out build/signoff/reference_13/top

Both gave the figures of r19: the lane 76.577 mW, setup +43.8 ps and hold
+7.4 ps; the top 52.861 mW, setup +64.1 ps and hold +9.5 ps; 359.2 mW for the
block with four lanes.

SRAMs
-----

The kit's SRAM views charge 1.345 pJ on the rising and on the falling edge
of every clock pin, enabled or not, 2.86 mW a pin at 1.0625 GHz. With the
fixed allowance of 2 mW a bank and 1 mW a lane SRAM and 128.9 uW of leakage
each, the model of ``scripts/macro_duty.py`` gives 290.8 mW for the 48 SRAMs
with every clock running, against sign-off's 291.3 mW. ``make macro-duty``
counts the cycles of the workload (cycles 41 to 286,442 of the run on the
revision-2 RTL) with each access pin high::

    kind                 macros  mean duty  min-max         clock power, gated / free-running
    banks (ce_in)        8        4.29%     3.58-5.01%       1.0 / 22.9 mW
    spectrum read        32      22.86%    20.68-25.06%     20.9 / 91.5 mW
    spectrum write       32      23.06%    21.45-24.67%     21.1 / 91.5 mW
    pixel (ce_in)        8        3.22%     3.22%            0.7 / 22.9 mW
    gated total: 56.0 mW allowance + 43.7 mW clock + 6.19 mW leakage = 105.9 mW

A window from the first pixel beat to the last output beat gives 106.0 mW.
With the register files' read clocks left free the model gives 176.5 mW.

Standard cells
--------------

``scripts/power_units.py`` splits the 67.86 mW of standard cells by unit,
giving each combinational cell the unit of the cells it drives (lane figures
are one lane's)::

    dce_lane: 13.73 mW        registers  tree   logic  total
      (clock tree)              0.00     3.57   0.00   3.57
      u_multiplier              0.77     0.00   1.08   1.85
      u_cordic                  1.59     0.00   0.10   1.70
      u_buffer_b                0.52     0.00   0.99   1.51
      u_buffer_a                0.48     0.00   0.86   1.36
      u_butterfly               0.70     0.00   0.17   0.88
      u_band                    0.44     0.00   0.15   0.60
      u_subtractor              0.23     0.00   0.13   0.36
      u_ramp                    0.30     0.00   0.02   0.33
      u_crossbar_port           0.27     0.00   0.03   0.30
      u_phase_fit               0.22     0.00   0.01   0.24
    handsaw_dce: 12.94 mW
      u_crossbar                0.61     0.00   4.86   5.47
      (clock tree)              0.00     2.57   0.00   2.57
      (ports)                   0.00     0.00   1.45   1.45
      u_frontend_pipe           0.92     0.00   0.25   1.16

The spectrum buffers' logic is mostly the SRAM inputs' hold cells.

Enables of the register gates
-----------------------------

``make DERIVATIVE=lp lp-enable-slack`` times each planned gate's enable on
the 1.3 layouts at SS, at the register that takes the same signal, from
r31's parasitics with the reset's paths left out (``scripts/enable_slack.tcl``;
with a register name that does not exist it stops with ``ENABLE no
register`` and exit 1). The least::

    u_fill.u_pin_clock_gate                 u_fill.pin_valid                 168.1  s_ref_tvalid
    u_pixel_dispatch.u_pin_clock_gate       u_pixel_dispatch.pin_valid       176.3  s_pix_tvalid
    u_pixel_input.u_floor_clock_gate        u_pixel_input.beat_valid         225.1  pix_valid
    u_crossbar_port.u_response_clock_gate   u_crossbar_port.response_valid   252.4  xbar_rsp_valid
    u_buffer_b.u_write0_clock_gate          u_buffer_b.write0_valid_q        365.9  u_crossbar_port.response_valid

Every enable keeps more than the 145 ps that a gate's cost and the +30 ps
floor ask, so every planned group is gated (``doc/plan.rst``, Release 1.6).
The same registers' worst paths, reset included, are as short as 115 ps,
which is why the reset is left out: a gate sees the valid alone.

``make gate-duty`` gives each gate's share of passed edges in the workload on
the revision's copy: the CORDIC 9.3%, the ramp 8.6%, the band 0.7 to 1.4%,
the fit 1.2%, the spectrum buffers' write ports 43 to 54%, the butterfly and
sequencer 86%, the multiplier 95%, the SRAM gates as their access duty above.

Not done here: no power of the revision itself, which the first full pass
measures.
