# Unit boundaries kept through synthesis

# Each unit stays a module of its own, so that cells can be counted per unit and
# equal registers in different lanes are not merged. Arithmetic inside a unit is still flattened,
# except the CORDIC and the lanes' window adders: mapped with the rest of their unit, their carry
# trees were relaxed to the unit's slowest stage and missed the clock once placed. The pattern
# cpm_cordic* also keeps the CORDIC's flip stage and its stages of iterations 4 to 9
# (cpm_cordic_flip, cpm_cordic_stage), so that each is mapped against its own depth. The loop
# filters' gain products are kept for the same reason: mapped with the rest of the filter, they were
# relaxed to about the depth of its E30 sums (5.2 ns, against 4.4 ns as modules of their own).
setattr -mod -set keep_hierarchy 1 cpm_rx_port* cpm_config* cpm_farrow* cpm_power_chain* \
    cpm_lane* cpm_reduce* cpm_loop_filter* cpm_delay_line* cpm_tx_port* cpm_cordic* cpm_window_adder* \
    cpm_gain_product*
