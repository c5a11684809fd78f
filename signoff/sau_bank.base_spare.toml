# Settings of the base spare base bank

# The spare bank is placed in the top where the 1.0 bank is, so it keeps the base bank's ports,
# pin shapes, pin order and outline.
[frozen]
start = "build/base/sau_bank/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the spare base bank takes the place of the 1.0 bank and must keep the base bank's outline and pins"
