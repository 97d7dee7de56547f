# Simulator command line of the scan shift and reset simulations: four states from X, the kit's cell models
# without their timing, threads pinned. $(call scan_sim,TOP,DEFINES) is followed by the files and plusargs.
SCAN_SIM_THREADS := 2
scan_sim = poppy sim --top $(1) --threads $(SCAN_SIM_THREADS) --build-threads $(SCAN_SIM_THREADS) --seed 1 \
	-nospecify $(foreach define,FUNCTIONAL $(2),+define+$(define))
