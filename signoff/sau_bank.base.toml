# Settings that only the base revision needs

# The base revision is the reference for the final revision's outline and pins, so it has none.
