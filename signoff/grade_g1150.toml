# GRADE 1.15 GHZ
# The locked limits allow clk up to 943 ps; this grade holds it to 870 ps. The register files'
# floor follows their 3 mW each at 1.06 GHz, scaled to 1.15 GHz.
[[goal]]
figure = "period_ns"
max = 0.870

[[goal]]
figure = "macro_power_mw"
min = 29.3
