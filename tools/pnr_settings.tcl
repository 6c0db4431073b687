# Repairs would buffer every net into or over a slice against crosstalk, which no
# limit of the sign-off asks for: 11,600 buffers at the top's global routes.
set_signoff_parts -noise_cures 0
