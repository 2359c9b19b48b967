# SCAN FLOPS
# Flops become scan flops before the power grid is built, since scan_replace fails on IHP once the grid
# exists, so that placement and timing see the final flops. Their scan enable and scan data pins stay
# unconnected until the chains are stitched.
scan_replace

# CONSTRAINTS ON THE SCAN FLOPS
# scan_replace builds every flop anew, and the timer drops the old pins from the exceptions that named
# them, which would leave a bound on a whole clock. The exceptions are removed and the constraints read
# again, so that they name the scan flops.
unset_path_exceptions -from [all_clocks]
read_sdc $::env(NARWHAL_SDC)
