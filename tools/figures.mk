# WINDOW ROUND TRIP FIGURES: poppy
# poppy verilate builds the bench in Verilator's way, in folder $(1) from file
# list $(2); the kit's specify blocks only assign the delayed copies of the
# inputs there. Registers and memories start at seeded random values.
FIGURES_THREADS ?= 3
figures_build = poppy verilate --binary --timing -j $(FIGURES_THREADS) --build-jobs $(FIGURES_THREADS) \
  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --top-module lzc_tb -Mdir $(1) -o bench -f $(2)
FIGURES_RUN_OPTIONS := +verilator+rand+reset+2 +verilator+seed+1
