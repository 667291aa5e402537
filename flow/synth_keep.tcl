# PIPELINE COPIES
# Each rpt_pipe instance carries its signal to one place. Equal copies were merged into one register
# that then drove every copy across the strip, so their flops are kept apart.
setattr -set keep 1 {rpt_pipe$*/t:$dff}
