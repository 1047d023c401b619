# FOUR-STATE SIMULATION: poppy
# Registers and memories start unknown; one thread so that runs repeat.
XCHECK_SIMULATOR := poppy sim --threads 1 --build-threads 1
