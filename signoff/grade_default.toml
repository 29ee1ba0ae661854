# GRADE 1.06 GHZ
# The default grade runs clk at the specification's longest period and sets no goal beyond the
# specification's.
