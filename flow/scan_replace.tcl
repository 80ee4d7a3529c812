# Scan flops
# Every flop becomes its scan twin here, ahead of the power grid, because scan_replace
# crashes on this kit once the grid is built. The chains are stitched after placement.
set_dft_config -max_length 1500 -clock_mixing clock_mix
scan_replace
