/pin("busy")/,/direction/s/direction : output;/direction : input;/
