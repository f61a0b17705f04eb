# Writes the first fixed component's place in brackets, which no DEF reader takes.
0,/ + FIXED ( \([0-9-]*\) \([0-9-]*\) )/s// + FIXED [ \1 \2 ]/
