# OWN CHECKS: the commands of the tools that run the project's own sign-off scripts
OWN_THREADS ?= 2

# Flat timing, skew and the chain trace: laypnr reads OpenROAD's Tcl
OWN_TIMER = /usr/local/bin/laypnr -threads $(OWN_THREADS) -no_splash -no_init -exit

# Scan shift: poppy verilate builds the testbench and netlists in Verilator's
# way, in folder $(1) from the defines and sources $(2); the kit's specify
# blocks only assign the delayed copies of the inputs there.
own_sim_build = poppy verilate --binary --timing -j $(OWN_THREADS) --build-jobs $(OWN_THREADS) \
  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --top-module scan_tb -Mdir $(1) -o scan $(2)
OWN_SIM_RUN_OPTIONS = +verilator+rand+reset+2
