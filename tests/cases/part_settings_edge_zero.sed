# Reset the reset_core run after edge 0, which is no part's edge
s/+reset_at=[0-9]*/+reset_at=0/
