# ---------------------------------------------------------------------------
# estimates.tcl: laypnr wire estimates from the extraction rules
# ---------------------------------------------------------------------------
# Sourced after the constraints and setRC.tcl, so that placement estimates foretell extraction.

set_extraction_rules_file $::platform/rcx_patterns.rules
