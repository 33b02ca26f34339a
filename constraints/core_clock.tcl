# Core clock period in ps
# This is the one setting of the core period in functional and BIST modes.
# func.sdc and mbist.sdc read it for the clock and for every bound of one core
# period; design.json and the limits give the same period in ns, and
# make period_check fails where the three differ.
set core_period 769
