# Patches of release 1.4, applied in this order to a copy of the released sources
rtl.patch
