# Place-and-route tool options ahead of the clock tree
# The tool's repair also buffers against crosstalk, which no limit asks for
# and which crowds the routing; it is kept off for every later stage too.
set_signoff_parts -noise_cures 0
