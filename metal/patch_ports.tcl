# Where the revision's logic meets the base: each input of metal_patch is a
# net of the base, and each output takes the place of a net at the pins given

# Inputs: a register's output, the D net it replaces, the enable of the gate
# that clocks a register, or the output of the spare flop that a FAIL_LOW bit uses
set patch_inputs {}
for {set port 0} {$port < 4} {incr port} {
  lappend patch_inputs "fail_synced\[$port\]" [list output "u_core.g_fail_sync\\\[$port\\\].u_sync.stage2\$_DFF_PN0_"]
  lappend patch_inputs "fail_low\[$port\]" [list spare_flop $port]
  lappend patch_inputs "port_cfg_write\[$port\]" \
    [list gate_enable "u_core.u_reg_file.fail_stop_mask_q\[[expr {4 * $port}]\]\$_DFFE_PN0P_"]
}
lappend patch_inputs wdata_20 [list output {u_core.u_bridge.wdata_q[20]$_DFFE_PN0P_}]
for {set bit 0} {$bit < 3} {incr bit} {
  lappend patch_inputs "addr\[$bit\]" [list output "u_core.u_bridge.addr_q\[$bit\]\$_DFFE_PN0P_"]
}

# Decodes that the base already has, found by their function of the
# bridge's address and state registers (flow/find_nets.py): the register
# space (addr_q[15:3] = 0x0600), the idle state and the ID read, inverted
lappend patch_inputs register_space {net _03832_}
lappend patch_inputs idle {net _03837_}
lappend patch_inputs id_read_n {net _17648_}
foreach bit {0 1 20} {
  lappend patch_inputs "response_${bit}_old" [list data "u_core.u_bridge.response_q\[$bit\]\$_DFFE_PN0P_"]
}

# Outputs: the functional loads of a register's output, or a register's D
set patch_outputs {}
for {set port 0} {$port < 4} {incr port} {
  lappend patch_outputs "fail_active\[$port\]" [list loads "u_core.g_fail_sync\\\[$port\\\].u_sync.stage2\$_DFF_PN0_"]
  lappend patch_outputs "fail_low_next\[$port\]" [list spare_flop_data $port]
}
foreach bit {0 1 20} {
  lappend patch_outputs "response_$bit" [list data "u_core.u_bridge.response_q\[$bit\]\$_DFFE_PN0P_"]
}
