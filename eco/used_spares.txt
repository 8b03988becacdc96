# Spare cells used by metal changes
# One instance name a line, as in the layout (spare_cNN_<type>_<n>). A spare named here may be
# wired to anything. Every other spare must stay tied, unread and in its cluster.
# Release 1.3 uses none.
