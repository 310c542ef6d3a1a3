# expect: size
s/^  SIZE 103.68 BY 120.96 ;/  SIZE 103.68 BY 121.23 ;/
