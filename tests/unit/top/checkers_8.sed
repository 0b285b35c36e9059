# The partitions' default of 16 checkers and the top's copy of it both set to 8
s/^  parameter int CHECKERS = 16$/  parameter int CHECKERS = 8/
s/^  localparam int CHECKERS = 16;$/  localparam int CHECKERS = 8;/
