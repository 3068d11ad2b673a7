set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the macros have only a typical view, so their own delays carry 10% each way
set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros
