name,figure,value
narwhal_hst,bench_landed_msps,400
narwhal_hst,bench_readout_cycles,544
