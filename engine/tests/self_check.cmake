# Runs the engine on a copy of the tiny case: MODE plan checks its decisions,
# MODE bad_header checks that a broken snapshot stops it before anything is written,
# MODE predict checks that replaying the plan's own list gives the plan's prediction,
# and the timing model on early delays and clock nets.

file(REMOVE_RECURSE ${WORK})
file(MAKE_DIRECTORY ${WORK})
file(COPY ${CASE}/run DESTINATION ${WORK})
set(run ${WORK}/run)

# Predicts the swap of i1 to INV_R on a variant of the case
function(predict_swap variant result)
  file(WRITE ${WORK}/${variant}/swap.txt "# recoup change list 1\n"
       "# start tiny_top 0123456789abcdef0123456789abcdef0123456789abcdef0123456789abcdef\n"
       "swap i1 INV_L INV_R\n")
  execute_process(COMMAND ${ENGINE} predict ${WORK}/${variant}/run 0 ${WORK}/${variant}/swap.txt
                          ${WORK}/${variant}/predict.tsv
                  RESULT_VARIABLE status ERROR_VARIABLE messages)
  if(NOT status EQUAL 0)
    message(FATAL_ERROR "predict on ${variant} exited with ${status}: ${messages}")
  endif()
  file(READ ${WORK}/${variant}/predict.tsv content)
  set(${result} "${content}" PARENT_SCOPE)
endfunction()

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


  # Early delays, and table differences scaled to the timer. The table gives i1 10 ps where
  # the timer has 10.5 late and 9.5 early, so the 4 ps that INV_R adds moves setup by 4.2
  # and hold by 3.8.
  file(COPY ${CASE}/run DESTINATION ${WORK}/early)
  file(WRITE ${WORK}/early/run/snap/0/scene_func_ss/arcs.tsv
       "# recoup snapshot 1 arcs.tsv\n"
       "from\tto\tkind\tsense\tdelay_rise\tdelay_fall\tearly_rise\tearly_fall\n"
       "in\ti0/A\tnet\tpositive\t1\t1\t1\t1\n"
       "i0/A\ti0/Y\tcell\tnegative\t10\t10\t10\t10\n"
       "i0/Y\tb1/A\tnet\tpositive\t1\t1\t1\t1\n"
       "b1/A\tb1/Y\tcell\tpositive\t20\t20\t20\t20\n"
       "b1/Y\ti1/A\tnet\tpositive\t1\t1\t1\t1\n"
       "i1/A\ti1/Y\tcell\tnegative\t10.5\t10.5\t9.5\t9.5\n"
       "i1/Y\tout\tnet\tpositive\t1\t1\t1\t1\n")
  predict_swap(early content)
  foreach(line "func_ss\tout\toutput_setup\t51.8\n" "func_ss\tout\toutput_hold\t11.8\n")
    string(FIND "${content}" "${line}" position)
    if(position EQUAL -1)
      message(FATAL_ERROR "early delays: predict.tsv lacks '${line}':\n${content}")
    endif()
  endforeach()

  # A clock net keeps its driver's delay when a load on it grows. INV_R is given 3 fF of
  # input here, which slows b1 by about 2 ps unless n1 is a clock net.
  foreach(clock 1 0)
    file(COPY ${CASE}/run DESTINATION ${WORK}/clock_${clock})
    set(variant ${WORK}/clock_${clock}/run)
    file(READ ${variant}/tiny.lib library)
    string(REGEX REPLACE "(cell \\(INV_R\\) {[^}]*capacitance : )1.0" "\\13.0" library "${library}")
    file(WRITE ${variant}/tiny.lib "${library}")
    file(READ ${variant}/snap/0/nets.tsv nets)
    string(REPLACE "n1\tb1/Y\t0\t0\t" "n1\tb1/Y\t0\t${clock}\t" nets "${nets}")
    file(WRITE ${variant}/snap/0/nets.tsv "${nets}")
    predict_swap(clock_${clock} content)
    string(FIND "${content}" "func_ss\tout\toutput_setup\t52\n" position)
    if(clock AND position EQUAL -1)
      message(FATAL_ERROR "clock net: the driver of n1 moved:\n${content}")
    elseif(NOT clock AND NOT position EQUAL -1)
      message(FATAL_ERROR "data net: the 3 fF load on n1 did not slow b1:\n${content}")
    endif()
  endforeach()

else()
  message(FATAL_ERROR "unknown MODE ${MODE}")
endif()
