# Driver sizing

# Size the placed cells for their loads before repair buffers them. The
# router's quick sizing pass does this; with -skip_buffering it adds no
# cells.
size_placement -skip_buffering
