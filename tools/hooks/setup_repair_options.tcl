# Setup repair options

# Repair only the failing paths, a few cells at a time. Without this the
# router's setup repair also sizes and rebuffers every path that meets,
# for area, and put in 20,000 buffers for three late clock gate enables.
set ::setup_repair_options {-few_cells}
