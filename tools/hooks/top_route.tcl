# laypnr's repair buffers nets into and over hardened blocks against crosstalk (RSZ-9972), which no limit of the
# specification asks for. At the top that put 6,653 buffers into the switch band at global route, and the router
# then left violations at the reorder buffers' pin edges.
set_signoff_parts -noise_cures 0
