# Slow-corner logic delay into the Farrow, squarer, mixer, line product, CORDIC and loop filter registers of a synthesized netlist

set netlist build/flow/results/ihp-sg13g2/cpm_sync/base/1_2_yosys.v
if {[info exists ::env(TIMING_NETLIST)]} {
    set netlist $::env(TIMING_NETLIST)
}
if {![file readable $netlist]} {
    puts "FAIL cannot read $netlist"
    exit 1
}

# Slow corner
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty build/flow/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty build/flow/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $netlist
link_design cpm_sync

# Ideal clock, no wire load, no derate
create_clock -name clk -period 7.142 [get_ports clk]

# Register groups, by the D pins of their flops, then the registers of the sign-off run's worst paths
set groups {
    farrow_e2       {u_farrow/*v1_e2* u_farrow/*v2_e2* u_farrow/interval_e2*}
    farrow_w        {u_farrow/*w_e3*}
    farrow_output   {u_farrow/result*}
    square_first    {u_power_chain/*u_square.*_stage*}
    square_second   {u_power_chain/*u_square.out_*}
    mixer_products  {*u_lane/zi_cos* *u_lane/zq_sin* *u_lane/zq_cos* *u_lane/zi_sin*}
    mixer_sum       {*u_lane/mixed_*}
    line_products   {*u_lane/mi_c* *u_lane/mq_c* *u_lane/mi_s* *u_lane/mq_s*}
    line_sums       {*u_lane/partial_*}
    cordic          {u_reduce/u_cordic_*/x_rail* u_reduce/u_cordic_*/y_rail* u_reduce/u_cordic_*/phase*}
    loop_products   {u_*_filter/proportional* u_*_filter/integral*}
    loop_state      {u_*_filter/integrator* u_*_filter/nco_tdata* u_*_filter/mu_pending* u_*_filter/slip_pending*}
    zi_cos          {*u_lane/zi_cos*}
    mi_c            {*u_lane/mi_c*}
}

set group_pins {}
foreach {name patterns} $groups {
    set pins {}
    foreach pattern $patterns {
        set pins [concat $pins [get_pins -quiet $pattern/D]]
    }
    dict set group_pins $name $pins
}

set summary {}
dict for {name pins} $group_pins {
    if {[llength $pins] == 0} {
        puts "FAIL no register matches group $name"
        exit 1
    }

    puts "\n==== $name, [llength $pins] endpoints"
    report_checks -to $pins -group_path_count 8 -endpoint_path_count 1 -format end
    report_checks -to $pins -fields {fanout} -digits 3

    set path [lindex [find_timing_paths -to $pins -path_delay max] 0]
    lappend summary [format "%-16s %6.3f ns arrival %7.3f ns slack  %s" $name \
        [sta::time_sta_ui [$path data_arrival_time]] [sta::time_sta_ui [$path slack]] \
        [get_full_name [$path pin]]]
}

# Whole design
puts "\n==== whole design"
report_checks -group_path_count 10 -endpoint_path_count 1 -format end
lappend summary [format "%-16s %6.3f ns slack" whole_design [sta::time_sta_ui [sta::worst_slack_cmd max]]]

puts "\n==== summary, $netlist"
foreach line $summary {
    puts $line
}
