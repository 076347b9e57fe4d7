# Runs the engine on a copy of the tiny case: MODE plan checks its decisions,
# MODE bad_header checks that a broken snapshot stops it before anything is written,
# MODE predict checks that replaying the plan's own list gives the plan's prediction.

file(REMOVE_RECURSE ${WORK})
file(MAKE_DIRECTORY ${WORK})
file(COPY ${CASE}/run DESTINATION ${WORK})
set(run ${WORK}/run)

function(expect_line file text)
  file(READ ${file} content)
  string(FIND "${content}" "${text}" position)
  if(position EQUAL -1)
    message(FATAL_ERROR "${file} lacks the line '${text}'")
  endif()
endfunction()

if(MODE STREQUAL "plan")
  execute_process(COMMAND ${ENGINE} plan ${run} 0 RESULT_VARIABLE status ERROR_VARIABLE messages)
  if(NOT status EQUAL 0)
    message(FATAL_ERROR "plan exited with ${status}: ${messages}")
  endif()

  # the swap costs 4 ps of setup, the removal would take 20 ps of hold
  expect_line(${run}/pass/0/changes.txt "swap i1 INV_L INV_R\n")
  expect_line(${run}/pass/0/candidates.tsv "b1\tBUF_L\tremove\t-\trejected\thold\t7\n")
  expect_line(${run}/pass/0/candidates.tsv "i0\tINV_L\t-\t-\trejected\tdont_touch\t0\n")
  expect_line(${run}/pass/0/predict.tsv "func_ss\tout\toutput_setup\t52\n")
  expect_line(${run}/pass/0/predict.tsv "func_ss\tout\toutput_hold\t12\n")
  expect_line(${run}/pass/0/moves.tsv "i1\tswap\tINV_L\tINV_R\t4.5\t4\t0\n")

elseif(MODE STREQUAL "bad_header")
  file(READ ${run}/snap/0/cells.tsv content)
  string(REPLACE "# recoup snapshot 1 cells.tsv" "# recoup snapshot 2 cells.tsv" content "${content}")
  file(WRITE ${run}/snap/0/cells.tsv "${content}")
  execute_process(COMMAND ${ENGINE} plan ${run} 0 RESULT_VARIABLE status ERROR_VARIABLE messages)
  if(NOT status EQUAL 2)
    message(FATAL_ERROR "plan exited with ${status} on a bad header, expected 2")
  endif()
  if(NOT messages MATCHES "^recoup-engine: error: [^\n]*cells.tsv, line 1: ")
    message(FATAL_ERROR "unexpected message: ${messages}")
  endif()
  if(EXISTS ${run}/pass/0)
    message(FATAL_ERROR "pass/0 was written although the input was bad")
  endif()

elseif(MODE STREQUAL "predict")
  execute_process(COMMAND ${ENGINE} plan ${run} 0 RESULT_VARIABLE status ERROR_VARIABLE messages)
  if(NOT status EQUAL 0)
    message(FATAL_ERROR "plan exited with ${status}: ${messages}")
  endif()
  execute_process(COMMAND ${ENGINE} predict ${run} 0 ${run}/pass/0/changes.txt ${WORK}/predict.tsv
                  RESULT_VARIABLE status ERROR_VARIABLE messages)
  if(NOT status EQUAL 0)
    message(FATAL_ERROR "predict exited with ${status}: ${messages}")
  endif()
  file(READ ${run}/pass/0/predict.tsv planned)
  file(READ ${WORK}/predict.tsv replayed)
  string(REGEX REPLACE "^[^\n]*\n" "" planned "${planned}")
  string(REGEX REPLACE "^[^\n]*\n" "" replayed "${replayed}")
  if(NOT planned STREQUAL replayed)
    message(FATAL_ERROR "predict differs from the plan's own prediction")
  endif()

  # a prediction that misses endpoints must fail the comparison
  execute_process(COMMAND ${ENGINE} accuracy ${WORK}/predict.tsv ${run}/snap/0
                  RESULT_VARIABLE status OUTPUT_VARIABLE report)
  if(NOT status EQUAL 0 OR NOT report MATCHES "\nall\t")
    message(FATAL_ERROR "accuracy exited with ${status}: ${report}")
  endif()
  file(STRINGS ${WORK}/predict.tsv rows)
  list(REMOVE_AT rows -1)
  list(JOIN rows "\n" shortened)
  file(WRITE ${WORK}/short/predict.tsv "${shortened}\n")
  execute_process(COMMAND ${ENGINE} accuracy ${WORK}/short/predict.tsv ${run}/snap/0
                  RESULT_VARIABLE status OUTPUT_QUIET ERROR_QUIET)
  if(NOT status EQUAL 1)
    message(FATAL_ERROR "accuracy exited with ${status} on a short prediction, expected 1")
  endif()

else()
  message(FATAL_ERROR "unknown MODE ${MODE}")
endif()
