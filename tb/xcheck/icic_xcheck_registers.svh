// ============================================================================
// icic_xcheck_registers.svh : registers that must be known after reset
// ============================================================================
// Each list names the registers with a reset value, and the few signals
// formed from them alone. The testbench provides check(name, unknown).
`define XCHECK(signal) check(`"signal`", $isunknown(signal));

// ----------------------------------------------------------------------------
// Partition
// ----------------------------------------------------------------------------
`define XCHECK_TAP_GROUP(carrier, group) \
  `XCHECK(carrier.g_group[group].u_taps.tap_real) \
  `XCHECK(carrier.g_group[group].u_taps.tap_imag) \
  `XCHECK(carrier.g_group[group].u_lms.stale) \
  `XCHECK(carrier.g_group[group].u_lms.update)

`define XCHECK_CARRIER(carrier) \
  `XCHECK(carrier.u_config.step) \
  `XCHECK(carrier.u_config.freeze) \
  `XCHECK(carrier.u_config.modulation) \
  `XCHECK(carrier.u_config.stage_valid) \
  `XCHECK(carrier.u_control.valid) \
  `XCHECK(carrier.buffer_write_address) \
  `XCHECK(carrier.buffer_read_address) \
  `XCHECK(carrier.u_window_west.exchange_valid) \
  `XCHECK(carrier.u_window_west.history_valid) \
  `XCHECK(carrier.u_window_east.exchange_valid) \
  `XCHECK(carrier.u_window_east.history_valid) \
  `XCHECK_TAP_GROUP(carrier, 0) \
  `XCHECK_TAP_GROUP(carrier, 1) \
  `XCHECK_TAP_GROUP(carrier, 2) \
  `XCHECK_TAP_GROUP(carrier, 3) \
  `XCHECK(carrier.u_slicer.west_out_valid) \
  `XCHECK(carrier.u_slicer.east_out_valid) \
  `XCHECK(carrier.u_result.result_valid)

// ----------------------------------------------------------------------------
// Top
// ----------------------------------------------------------------------------
`define XCHECK_TOP_CARRIER(top, number) \
  `XCHECK(top.carrier``number``_rst) \
  `XCHECK(top.u_input``number``.input_valid) \
  `XCHECK(top.u_deskew_control``number``.armed) \
  `XCHECK(top.u_deskew_control``number``.event_number) \
  `XCHECK(top.u_deskew_control``number``.word_count) \
  `XCHECK(top.u_deskew_control``number``.overflow_status) \
  `XCHECK(top.u_deskew_control``number``.u_release.count_copy) \
  `XCHECK(top.u_deskew_control``number``.u_release.armed_copy) \
  `XCHECK(top.u_deskew_control``number``.u_release.event_copy) \
  `XCHECK(top.u_deskew_control``number``.u_release.early_copy) \
  `XCHECK(top.u_deskew_control``number``.u_release.overflow_copy) \
  `XCHECK(top.u_deskew_control``number``.u_release.started) \
  `XCHECK(top.u_deskew_control``number``.u_release.recover) \
  `XCHECK(top.u_deskew_control``number``.u_release.recover_before) \
  `XCHECK(top.u_deskew_control``number``.u_release.aligned_before) \
  `XCHECK(top.u_deskew_control``number``.u_release.release_index) \
  `XCHECK(top.u_queue``number``.write_pointer) \
  `XCHECK(top.u_queue``number``.read_pointer) \
  `XCHECK(top.u_queue``number``.occupancy) \
  `XCHECK(top.u_queue``number``.early_count) \
  `XCHECK(top.u_queue``number``.early_held) \
  `XCHECK(top.u_queue``number``.next_tag) \
  `XCHECK(top.u_handover``number``.read_valid) \
  `XCHECK(top.u_handover``number``.sample_valid) \
  `XCHECK(top.u_handover``number``.stage_valid) \
  `XCHECK(top.u_handover``number``.config_valid)

`define XCHECK_TOP(top) \
  `XCHECK(top.top_rst) \
  `XCHECK_TOP_CARRIER(top, 1) \
  `XCHECK_TOP_CARRIER(top, 2) \
  `XCHECK_TOP_CARRIER(top, 3) \
  `XCHECK_TOP_CARRIER(top, 4)

// The exchange registers sit between partitions, so they are held to the
// partitions' reset timing.
`define XCHECK_EXCHANGE(top) \
  `XCHECK(top.u_exchange12.out_valid) \
  `XCHECK(top.u_exchange21.out_valid) \
  `XCHECK(top.u_exchange23.out_valid) \
  `XCHECK(top.u_exchange32.out_valid) \
  `XCHECK(top.u_exchange34.out_valid) \
  `XCHECK(top.u_exchange43.out_valid)
