# Settings that only the final revision needs

# Both revisions share one outline and pin placement, so the final bank keeps the base bank's
# ports, pin shapes, pin order and outline.
[frozen]
start = "build/base/sau_bank/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision must keep the base revision's outline and pins"
