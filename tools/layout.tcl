# laypnr settings for every layout stage, sourced once the design is read

# The repair's cures against crosstalk are turned off, because no limit of
# the design asks for them and they add buffers in the crowded channels.
set_signoff_parts -noise_cures 0
