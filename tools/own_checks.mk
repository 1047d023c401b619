# OWN CHECKS: the commands of the tools that run the project's own sign-off scripts
OWN_THREADS ?= 2

# Flat timing and skew: laypnr reads OpenROAD's Tcl and times the flat engine
OWN_TIMER = /usr/local/bin/laypnr -threads $(OWN_THREADS) -no_splash -no_init -exit

# Scan shift: poppy verilate builds the netlists with the kit's cell models in
# Verilator's way; specify blocks only assign the delayed copies of the inputs.
OWN_SIM_BUILD = poppy verilate --binary --timing -j $(OWN_THREADS) --build-jobs $(OWN_THREADS) \
  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique
OWN_SIM_RUN_OPTIONS = +verilator+rand+reset+2
