# Repair buffers nets into and over hardened blocks against crosstalk unless
# told not to. No limit asks for it, and at a top it floods the band.
set_signoff_parts -noise_cures 0
