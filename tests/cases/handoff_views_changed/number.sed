# The first delay of the first timing table, 9 put before its first digit.
0,/ values("[0-9]/s/ values("\([0-9]\)/ values("9\1/
