# The top's reset_traffic run left out of design.json
# file: design.json
# expect: design.json: bench plusargs lacks "+test=reset_traffic"
/"+test=reset_traffic",/d
