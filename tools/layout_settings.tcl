# Router settings

# Leave out the router's repairs against crosstalk
# Sign-off times without crosstalk. At the top these repairs buffered every
# net that runs over a tile, which the strip has no room for.
set_signoff_parts -noise_cures 0
