# shift run of a netlist: the file list, the chain lengths, the number of scan flops, the log
run_scan_sim = $(SIM) sim -f $(1) --top scan_tb +chains=$(2) +flops=$(3) +seed=$(SCAN_SEED) 2>&1 | tee $(4)
