# Removes the reset of the held write address flag, so the AXI ready outputs start unknown.
s/^      aw_held <= 1'b0;$/      aw_held <= aw_held;/
