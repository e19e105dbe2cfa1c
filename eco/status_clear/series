# Patches of release 1.4, applied in this order to a copy of the released sources
rtl.patch
model.patch
tb.patch
cases.patch
