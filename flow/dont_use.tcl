# barred cells

# The flow repairs timing in the floorplan stage before it reads the barred
# cells, and would then swap flops to RVT. Bar them first.
set_dont_use $::env(DONT_USE_CELLS)
