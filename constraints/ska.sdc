# ska block constraints, in ps and fF

source /opt/signoff/sdc.tcl

# Sign-off reads this file once for each of its modes (func, shift). Our own flow reads it with no mode set and
# gets a third one, func clocks with scan_en free, so that placement and repair see the shift paths too.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "ska.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 1176
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan enable
# Sign-off holds scan_en low in func and high in shift, so each mode times only its own data inputs of the scan flops.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
# Shift mode holds scan_en high, so only the scan inputs of the flops are timed there.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set inputs [get_ports {clk pclk rst_n presetn in_valid in_mask* in_key* in_payload* out_ready l2w_ready l2r_req_ready
    l2r_ret_valid l2r_ret_data* apb_addr* apb_sel apb_enable apb_write apb_wdata* scan_en scan_in*}]
set outputs [get_ports {in_ready out_valid out_last out_count* out_data* l2w_valid l2w_addr* l2w_data* l2r_req_valid
    l2r_req_addr* apb_rdata* apb_ready apb_slverr scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 5 $outputs

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The fakeram macros come with a typical view only, so they get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# port budgets against the mean clock arrival at the registers
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
if {$mode eq "shift"} {
    set budget [dict create in 4000 out 4000 l2 4000 apb 4000 scan 4000 scan_apb 4000]
} else {
    set budget [dict create in 640 out 470 l2 590 apb 4000 scan 470 scan_apb 4000]
}

# west, continuation input
set west_in [get_ports {in_valid in_mask* in_key* in_payload*}]
set_input_delay {*}$core -max [dict get $budget in] $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max [dict get $budget in] [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# east, group output
set east_out [get_ports {out_valid out_last out_count* out_data*}]
set_output_delay {*}$core -max [dict get $budget out] $east_out
set_output_delay {*}$core -min 0 $east_out
set_input_delay {*}$core -max [dict get $budget out] [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# south, spill write and refill read
set south_in [get_ports {l2w_ready l2r_req_ready l2r_ret_valid l2r_ret_data*}]
set south_out [get_ports {l2w_valid l2w_addr* l2w_data* l2r_req_valid l2r_req_addr*}]
set_input_delay {*}$core -max [dict get $budget l2] $south_in
set_input_delay {*}$core -min 0 $south_in
set_output_delay {*}$core -max [dict get $budget l2] $south_out
set_output_delay {*}$core -min 0 $south_out

# north, APB
set apb_in [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_out [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$apb -max [dict get $budget apb] $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max [dict get $budget apb] $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# north, scan
# Chains 0 to 30 shift on clk and chain 31 on pclk. In our flow's own mode the scan ports keep the 40% share of
# the period that shift gives them, so the ends of every chain stay near their pins.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
    scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24]
    scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21]
    scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29]
    scan_out[30]}]
if {$mode ne "func"} {
    set_input_delay {*}$core -max [dict get $budget scan] $scan_core_in
    set_input_delay {*}$core -min 0 $scan_core_in
    set_output_delay {*}$core -max [dict get $budget scan] $scan_core_out
    set_output_delay {*}$core -min 0 $scan_core_out
    set_input_delay {*}$apb -max [dict get $budget scan_apb] [get_ports {scan_in[31]}]
    set_input_delay {*}$apb -min 0 [get_ports {scan_in[31]}]
    set_output_delay {*}$apb -max [dict get $budget scan_apb] [get_ports {scan_out[31]}]
    set_output_delay {*}$apb -min 0 [get_ports {scan_out[31]}]
}
if {$mode eq "shift"} {
    set_input_delay {*}$core -max 4000 [get_ports scan_en]
    set_input_delay {*}$core -min 0 [get_ports scan_en]
}
if {$mode eq "flow"} {
    # scan_en changes only around shift, where it has 6 ns (10 ns less its 4 ns input delay). We give its tree
    # the same bound here, because the core period would force a buffer tree that shift never needs.
    set_max_delay 6000 -ignore_clock_latency -from [get_ports scan_en]
    # Sign-off holds scan_en constant, so its hold is timed and repaired here only. The chip may change it at the
    # clk edge, so it gets shift's minimum input delay. Its max arrival stays unclocked at 0, since a clocked one
    # would start the bound above at the reference register's clock arrival.
    set_input_delay -max 0 [get_ports scan_en]
    set_input_delay {*}$core -min 0 -add_delay [get_ports scan_en]
}
if {$mode eq "func"} {
    # The scan ports have no budget in func, yet scan_in still reaches the scan inputs and the last flop of
    # each chain still drives scan_out. We bound both by one core period so that neither is left untimed.
    set_max_delay 1176 -from [get_ports scan_in*]
    # Same bound on the chain ends, for the reason above.
    set_max_delay 1176 -to [get_ports scan_out*]
}

# asynchronous resets
# rst_n and presetn are asynchronous inputs that ska_sync resynchronises in their own domain. We bound the wire to
# the first stage by one core period, so that both resets arrive within a cycle, and cut the meaningless hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# No hold relation exists between an asynchronous reset pin and the synchroniser that samples it.
set_false_path -hold -from [get_ports {rst_n presetn}]

# configuration and status handshake
# Every path between clk and pclk is a request or acknowledge level into ska_sync, or a data word that the
# handshake holds stable while its request is up. One core period bounds the skew between the bits of a word.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The same handshake carries status back from clk to pclk, held stable in the same way.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The handshake samples levels that are held for several cycles, so a hold check between the clocks means nothing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Status words are held the same way on their way back to pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
