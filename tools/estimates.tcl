# ---------------------------------------------------------------------------
# estimates.tcl: laypnr wire estimates from the extraction rules
# ---------------------------------------------------------------------------
# Sourced after the constraints and setRC.tcl, so that placement estimates foretell laypnr's own extraction.
# That reads 6 to 10% more net capacitance than the openroad extraction of the routed stages (run R25).

set_extraction_rules_file $::platform/rcx_patterns.rules

# Hold repair
# laypnr's repair_timing -hold also pads ends that meet the hold margin narrowly, "for coupling and variation"
# (RSZ-9495), with up to 0.6 % of the area. No limit asks for it: the margin of each level, the routed repair
# round and sign-off's hold check stand. -hold_missed_only keeps the repair to the ends under the margin.
set ::hold_repair_options {-hold_missed_only}

# Crosstalk cures
# laypnr's repair_design also buffers nets that neighbours may throw, inputs of blocks and wires over hardened
# blocks among them (RSZ-9972: at the top, over 2,000 buffers at global route), which no limit asks for:
# sign-off times without crosstalk, and slew, capacitance and fanout stay repaired to their limits.
set_signoff_parts -noise_cures 0
