# Unit boundaries kept through synthesis

# Each unit stays a module of its own, so that cells can be counted per unit and
# equal registers in different lanes are not merged. Arithmetic inside a unit is still flattened,
# except the CORDIC and the lanes' window adders: mapped with the rest of their unit, their carry
# trees were relaxed to the unit's slowest stage and missed the clock once placed. The loop
# filters' gain products are kept for the same reason: mapped with the rest of the filter, they were
# relaxed to about the depth of its E30 sums (5.2 ns, against 4.4 ns as modules of their own).
setattr -mod -set keep_hierarchy 1 cpm_rx_port* cpm_config* cpm_farrow* cpm_power_chain* \
    cpm_lane* cpm_reduce* cpm_loop_filter* cpm_delay_line* cpm_tx_port* cpm_cordic* cpm_window_adder* \
    cpm_gain_product*

# Register arrays
# The SystemVerilog reader takes every array of registers for a memory. Mapped late, after the
# memory passes have merged its word registers, a pipeline array such as the pipelined CORDIC's x_stage
# came out as one register named after its first word (x_stage[0][0] to x_stage[0][129]), which
# the RTL comparison pairs with the wrong RTL bits. Mapping the named arrays here, before
# synthesis, gives each word its own register under the RTL's name (x_stage[1][25]). Tables that
# the reader turns into read-only memories ($auto$ names) are left to synthesis.
yosys proc
memory_collect
memory_map t:\$mem_v2 n:\$* %d
