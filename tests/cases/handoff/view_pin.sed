# expect: pins for
/^    pin("cin_credit") {$/,/^    }$/d
