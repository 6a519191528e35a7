# ==============================================================================
# synth_canonicalize.tcl  Partition instances without parameters
# ==============================================================================
# A black box instance keeps the parameters that slang gives it, among them a
# generate index of the partition's own RTL, and OpenSTA then rejects the
# netlist. The hardened block takes no parameters, so they are removed.
setparam -unset EB_DEPTH -unset lane t:cdf_port
