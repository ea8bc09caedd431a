# Simulator and layout tool commands of the project's own checks (flow/checks/checks.mk)

ifndef TOOLS_MK
include tools/tools.mk
endif

# Gate-level netlists run from X with the kit's cell models and no timing.
# The testbench's name follows.
CHECK_SIMULATOR = $(SIM) sim -nospecify --threads 4 --build-threads 4 --seed 1 --top

# flat timing, two corners at a time on two threads each
CHECK_TIMER = $(PNR) -threads 2 -no_splash -exit
CHECK_TIMER_JOBS := 2

# netlist of a layout database, and the ECO estimate
CHECK_LAYOUT = $(PNR) -threads 4 -no_splash -exit
