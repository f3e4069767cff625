name,figure,value
lahore_iommu,bench_hit_latency_max_cycles,6
lahore_iommu,bench_hit_translations_per_kcycle,1000
lahore_iommu,cell_area_um2,8381.17
lahore_iommu,core_area_um2,35669.6
lahore_iommu,die_area_um2,36512.8
lahore_iommu,excepted_endpoints,1852
lahore_iommu,exceptions,15
lahore_iommu,hold_slack_ns,0.010357
lahore_iommu,max_delays_ns,1
lahore_iommu,period_ns,1
lahore_iommu,power_mw,115.026
lahore_iommu,setup_slack_ns,0.005007
lahore_iommu,synth_cells,53252
lahore_iommu,timed_endpoints,42632
lahore_iommu,wire_length_um,568610
lahore_iommu_eco,bench_hit_latency_max_cycles,6
lahore_iommu_eco,bench_hit_translations_per_kcycle,1000
lahore_iommu_eco,cell_area_um2,8387.41
lahore_iommu_eco,core_area_um2,35669.6
lahore_iommu_eco,die_area_um2,36512.8
lahore_iommu_eco,eco_cells_added_or_moved,97
lahore_iommu_eco,eco_nets_rerouted,350
lahore_iommu_eco,excepted_endpoints,1856
lahore_iommu_eco,exceptions,15
lahore_iommu_eco,hold_slack_ns,0.010357
lahore_iommu_eco,max_delays_ns,1
lahore_iommu_eco,period_ns,1
lahore_iommu_eco,power_mw,115.062
lahore_iommu_eco,setup_slack_ns,0.000211
lahore_iommu_eco,synth_cells,53317
lahore_iommu_eco,timed_endpoints,42644
lahore_iommu_eco,wire_length_um,570761
