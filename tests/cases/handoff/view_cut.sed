# expect: syntax error
7000,$d
