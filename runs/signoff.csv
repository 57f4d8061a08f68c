name,figure,value
serpens_cpb,bench_cycles_per_cluster,48
serpens_cpb,cell_area_um2,20688.7
serpens_cpb,core_area_um2,73227.6
serpens_cpb,die_area_um2,74405.3
serpens_cpb,synth_cells,97836
