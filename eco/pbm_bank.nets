# Nets whose M1 pin area sign-off found below the minimum (run B8)
_00037_
_00684_
