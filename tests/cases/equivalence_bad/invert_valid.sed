# ==============================================================================
# invert_valid.sed    Buffer driving out_tvalid made an inverter
# ==============================================================================

# The buffer at the port is the output buffer, or a hold buffer that repair
# put after it, so its instance name is not matched.
/^ sg13g2_buf_[0-9]* [^ ]* (\.A(.*),$/{
N
s/^ sg13g2_buf_\([0-9]*\)\( [^ ]* (\.A(.*),\n *\)\.X(out_tvalid));$/ sg13g2_inv_\1\2.Y(out_tvalid));/
}
