# config/responses.hex
s/3301$/3201/
