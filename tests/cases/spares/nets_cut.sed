# Cuts the DEF off where its NETS section starts.
/^NETS /,$d
