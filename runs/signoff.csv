name,figure,value
ocm,bench_lane_occupancy_permille,1000
ocm,bench_subcarriers_per_kcycle,2000
ocm,cell_area_um2,11993.2
ocm,core_area_um2,63827.2
ocm,die_area_um2,65170.9
ocm,synth_cells,63502
