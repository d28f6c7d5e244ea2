# expect: func +SS +unparsed
# modes: func
# corners: SS
# Bad input: the session labels its rows with another corner. The table
# must not take them for this session's.
set corner FF
