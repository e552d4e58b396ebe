# Stands in for rev_b's [frozen] table where no layout is judged (the
# function checks). It holds no key.
