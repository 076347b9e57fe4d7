# Engine cases, each run by check_case.py on a copy in the build tree

find_package(Python3 REQUIRED COMPONENTS Interpreter)

if(NOT RECOUP_ENGINE)
  set(RECOUP_ENGINE $<TARGET_FILE:recoup-engine>)
endif()

set(ENGINE_CASE_DIR ${CMAKE_CURRENT_LIST_DIR}/../cases/engine)

set(ENGINE_CASES
  vt_swap_accept_refuse
  no_upsize_for_leakage
  vt_swap_helps_hold
  r7_endpoint_below_guard
  buffer_removal_merge
  buffer_chain_removal
  hold_cell_removal_guard
  swap_removal_share_slack
  protected_cells
  latch_borrow
  flop_setup_constraint
  guards_first_pass
  guards_raised_undo
  guards_percentile
  guards_timed_moves
  misprediction_held_cone
  misprediction_short_endpoint
  misprediction_pessimistic
  misprediction_covered
  electrical_slew_cap
  no_batch_limit_300
  asap7_gzip_liberty
  bad_header_line
  bad_column_names
  bad_field_count
  unknown_setting
  missing_liberty
  settle_hold_in_place
  settle_setup_undo_swap
  settle_restore_needed
  settle_restore_side_removal
  settle_margin_restore
  settle_margin_last_round
  settle_margin_noise_reroute
  settle_margin_noise_in_place
  settle_probe_missing
  settle_room_one_footprint
  settle_room_after_last_reroute
  settle_room_not_last
  settle_room_resized_cell
  settle_antenna_restore
  settle_antenna_last_round
  settle_antenna_equal
  settle_antenna_missing
  settle_antenna_rules_differ
  early_late_scaling
  ratio_clamped
  clock_net_load_frozen
  arcs_without_early_columns
  arcs_seven_columns
  latch_borrow_ends
  align_less_credit
  chain_merge_refused
  chain_merge_allowed
  chain_merge_check_pass
  merged_fanout
  merged_slew
  merged_cap
  merged_liberty
  merged_ok
  merged_hold_bare
  merged_hold_check_pass
)

foreach(case IN LISTS ENGINE_CASES)
  add_test(NAME engine_${case}
    COMMAND ${Python3_EXECUTABLE} ${CMAKE_CURRENT_LIST_DIR}/check_case.py
            ${RECOUP_ENGINE} ${ENGINE_CASE_DIR}/${case} ${CMAKE_CURRENT_BINARY_DIR}/${case})
  set_tests_properties(engine_${case} PROPERTIES TIMEOUT 180 LABELS engine)
endforeach()
