# Clock tree balance after the builder, by skew alone (place-and-route tool's own command)
repair_clock_tree -max_skew 15 -no_timing -rounds 4
