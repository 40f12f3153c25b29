# Settings of the top's layout stages that only the router's own commands make

# Repair buffers every net over or into the slices against switching
# neighbours, which no sign-off limit asks for. On the top's global routes
# that took 8,778 buffers in one call, so we turn these cures off.
set_signoff_parts -noise_cures 0
