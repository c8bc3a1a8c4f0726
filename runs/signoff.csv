name,figure,value
keelson,bench_alu_cpi,1
keelson,bench_idle_end_ns,436757
keelson,bench_idle_start_ns,60804.1
keelson,bench_load_use_cycles,4
keelson,bench_mul_cycles,16
keelson,bench_partial_end_ns,322882
keelson,bench_partial_start_ns,82298.1
keelson,bench_workload_end_ns,301162
keelson,bench_workload_start_ns,121068
keelson,cell_area_um2,2.06836e+06
keelson,core_area_um2,4.53963e+06
keelson,die_area_um2,8.38341e+06
keelson,synth_cells,104606
keelson,wire_length_um,0
