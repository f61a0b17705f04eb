s/(busy\([,)]\)/(busier\1/
s/^ output busy;$/ output busier;/
