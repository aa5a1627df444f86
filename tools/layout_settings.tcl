# laypnr settings, sourced by every layout stage of the top after its design is read

# Repair leaves nets alone that only switching neighbours would slow, since no
# limit of the sign-off asks for that. At the top it buffered about 10,000
# nets over and into the banks at the first global route.
set_signoff_parts -noise_cures 0
