# ---------------------------------------------------------------------------
# derates.sdc : on-chip variation of dpd_branch
# ---------------------------------------------------------------------------

# ==== Cells and nets ====
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==== Tables ====
# The register files come with a typical view only, so they take twice the
# derate of the cells at every corner. Their setup and hold times grow by the
# same share.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
