# Router options that OpenROAD's own commands lack, read by flow/views.tcl

# Hold repair keeps no slack in hand beyond the margin at ends that already meet it. By default laypnr pads such
# ends for coupling and variation, which added about 1,600 delay cells at the ECO of the frozen layout.
set hold_repair_options {-hold_missed_only}

# The tree builder's bound on skew, which the clock-tree stage asks for (2% of the period, the clock report's
# bound). Unbounded, laypnr spends up to a tenth of the period on skew where it helps timing.
proc clock_tree_skew_options {skew} {
    list -max_skew $skew
}
