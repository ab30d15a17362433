# A link counter that wraps to zero at 65,535 + 1 instead of saturating
s/else if (step \&\& value != 16'hffff)/else if (step)/
