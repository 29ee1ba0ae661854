# The router's setup repair on global routes sizes every cell again for slack
# and area, which takes back most of the recovery. With -few_cells it
# changes only the cells of the paths that fell under the margin.
repair_timing -setup -setup_margin $::setup_margin -few_cells
