# Crosstalk cures off at the top
# The router's repair buffers nets into and over the slices against crosstalk, which no limit of this block
# asks for. The setting is kept in the database, so every later stage and the ECO keep it.
set_signoff_parts -noise_cures 0
