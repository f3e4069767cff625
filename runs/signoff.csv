name,figure,value
lahore_iommu,bench_hit_latency_max_cycles,6
lahore_iommu,bench_hit_translations_per_kcycle,1000
lahore_iommu,cell_area_um2,8995.61
lahore_iommu,core_area_um2,35669.6
lahore_iommu,die_area_um2,36512.8
lahore_iommu,excepted_endpoints,1900
lahore_iommu,exceptions,14
lahore_iommu,hold_slack_ns,0.005282
lahore_iommu,max_delays_ns,1
lahore_iommu,period_ns,1
lahore_iommu,power_mw,120.633
lahore_iommu,setup_slack_ns,0.002974
lahore_iommu,synth_cells,53179
lahore_iommu,timed_endpoints,42944
lahore_iommu,wire_length_um,575523
