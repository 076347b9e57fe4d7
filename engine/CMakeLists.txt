cmake_minimum_required(VERSION 3.20)
project(recoup_engine LANGUAGES CXX)

set(CMAKE_CXX_STANDARD 17)
set(CMAKE_CXX_STANDARD_REQUIRED ON)
set(CMAKE_CXX_EXTENSIONS OFF)
if(NOT CMAKE_BUILD_TYPE)
  set(CMAKE_BUILD_TYPE Release)
endif()

find_package(ZLIB REQUIRED)
find_package(Threads REQUIRED)

add_executable(recoup-engine
  src/common.cpp
  src/liberty.cpp
  src/snapshot.cpp
  src/timing.cpp
  src/moves.cpp
  src/run.cpp
  src/plan.cpp
  src/settle.cpp
  src/antenna.cpp
  src/predict.cpp
  src/main.cpp)
target_compile_options(recoup-engine PRIVATE -Wall -Wextra)
target_link_libraries(recoup-engine PRIVATE ZLIB::ZLIB Threads::Threads)

enable_testing()
set(RECOUP_ENGINE $<TARGET_FILE:recoup-engine>)

# own quick checks
add_test(NAME engine_self_usage COMMAND recoup-engine)
set_tests_properties(engine_self_usage PROPERTIES WILL_FAIL TRUE)
foreach(mode plan bad_header predict)
  add_test(NAME engine_self_${mode}
    COMMAND ${CMAKE_COMMAND} -DENGINE=${RECOUP_ENGINE} -DMODE=${mode}
            -DCASE=${CMAKE_CURRENT_SOURCE_DIR}/tests/tiny
            -DWORK=${CMAKE_CURRENT_BINARY_DIR}/self/${mode}
            -P ${CMAKE_CURRENT_SOURCE_DIR}/tests/self_check.cmake)
endforeach()

# the engine tests written from the specification
set(ENGINE_TESTS ${CMAKE_CURRENT_SOURCE_DIR}/../tests/engine)
if(EXISTS ${ENGINE_TESTS}/CMakeLists.txt)
  add_subdirectory(${ENGINE_TESTS} ${CMAKE_CURRENT_BINARY_DIR}/tests)
endif()
