# Allowances that only the final revision needs

# The final revision reads the format bits of CTRL, so it needs none beyond the common ones.
