# Simulator runs of the scan shift and four-state checks

# Netlists run on the kit's cell models without their specify blocks, so
# that no timing-check notifier turns a flop to x in a zero-delay run.
SIM_GATES := -nospecify

#   $(1) top module, $(2) file list, $(3) more options and plusargs, $(4) log
define SIM_RUN
$(SIM) $(SIM_FLAGS) --top $(1) -f $(2) $(3) > $(4) 2>&1
endef
