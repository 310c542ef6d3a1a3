# expect: pin cin_credit is missing
/^  PIN cin_credit$/,/^  END cin_credit$/d
