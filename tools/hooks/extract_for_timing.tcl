# Extraction of a routed layout straight into the timer, with the layout's faults (the markers
# at the partitions' chain pins) as warnings only (place-and-route tool's own option). The
# caller sets ::extraction_rules.
extract_parasitics -for_timing -ext_model_file $::extraction_rules
