# Extra margins for the repair on extracted wires, ahead of it in the route
# stage of the low-power top. Flat timing judges the top's outputs against
# the mean clock of the whole block, which the lanes' registers set: in r33
# that reference lay about 45 ps after the top's own at FF and 48 ps before it
# at SS. The difference stream's outputs, whose registers sit behind early
# gated branches, then missed hold flat by up to 4.5 ps, and the front-end
# bus kept only +27.3 ps of setup, while the top alone read +40.7 and
# +75.3 ps. Here those outputs ask 50 ps more hold and 80 ps more setup than
# the constraints do. The shift mode has no core clock and is left alone;
# later stages read the constraints afresh.
if {[llength [get_clocks -quiet clk_core]]} {
  set core [at_mean_arrival clk_core]
  set_output_delay {*}$core -min -50 [get_ports {m_diff_tdata* m_diff_tuser* m_diff_tvalid m_diff_tlast}]
  set_output_delay {*}$core -max 460 [get_ports fe_out*]
  puts "flat margins: difference stream hold +50 ps, front-end bus setup +80 ps"
}
